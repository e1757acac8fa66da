Slice routing and sign-off (P11)
================================

P11 is the slice from synthesis on the frozen RTL (commit e679d8e) with the
fixes of P10: pins inside the die and the strips above and below the SRAM
block held to 45% cells during global placement. It is the first slice to
reach GDS.

Flow
----

Global routing had no overflow and 46.1% of the tracks in use, with 540,340
um of wire (590,276 um in P10). After its repair the flow read setup +0.001
ps and hold -61.7 ps at FF, at an SRAM write data pin. Detailed routing took
2 h 49 min on 8 threads and 20 iterations, from 36,619 violations after the
first to none:

::

   [INFO DRT-0199]   Number of violations = 36619.
   [INFO DRT-0199]   Number of violations = 15614.
   [INFO DRT-0199]   Number of violations = 14936.
   [INFO DRT-0199]   Number of violations = 1228.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The last violations clustered in the gather crossbar (``u_gather``, x 70 to
100 um, y 0 to 40 um), in shorts and end-of-line spacing on M2 and M3 between
the primitive register rows and the crossbar's own nets.

Sign-off
--------

The function checks ran first, on the RTL alone, and the rest on the routed
database. Both runs are recorded in ``signoff.csv``. A whole run of every
check afterwards, with the misses listed in ``signoff/pending``, ended
``SIGNOFF OPEN xfb_slice (not signed off): 24 passed; open: structure, slack,
clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, bench, coverage, mutants
     - pass
     - 29 of 30 mutants and 18 of 20 in control logic caught
   * - placement, grid, macros, size, parasitics, corners
     - pass
     - 34,921 synthesized cells
   * - equiv, rtl, gatesim, crossings, lvs
     - pass
     - gatesim 24 of 24 runs
   * - routing, drc
     - pass
     - 22,829 markers in 12 rules that stock blocks break too, not judged
   * - power, ir
     - pass
     - 26.4 mW at TT on the workload; 0.29% (VDD) and 0.30% (VSS) against
       1.2%, fed at the slice's M6 pins
   * - constrained, sdc, exceptions
     - pass
     -
   * - slack
     - fail
     - setup -90.7 ps at SS (347 endpoints), hold -63.3 ps at FF (43
       endpoints), output setup -6.8 ps
   * - clocks
     - fail
     - clock-pin slew 189.7 ps at TT on 3 of 5,610 pins (limit 60 ps);
       port-register skew 48.4 ps against 50 ps
   * - electrical
     - fail
     - 164 pins over the 320 ps slew limit at SS; ``scan_out[2]`` has no
       port buffer
   * - structure
     - fail
     - ``scan_mode`` is unread

The worst setup path runs inside the gather crossbar, from
``u_gather/lane_word[4]`` to ``u_gather/beat_data[39]``, where the router
detoured around the crowded M2 and M3 tracks. The worst hold path ends on an
SRAM write data pin:

::

   Startpoint: u_in/g_entry[3].body[36]$_DFF_P_
   Endpoint: u_vstore/g_sram[0].u_sram/u_ram  (wd_in[36])
   hold/func/FF: -0.063314 ns

Its data pin shares a driver with the long path from the input buffer's read
pointer, and a hold buffer at the pin would cost that path about 130 ps at
SS, so the repair left it (a two-corner trial of the repair on P11's global
route database confirmed this). The SRAM's clock arrives 58 ps after the
launching register at FF. The fix is a delay on the short branch only, or an
SRAM clock taken from earlier in the tree.

Not run here: flat timing across the levels (the top is not routed) and the
top-level checks that need the routed slice inside the top.
