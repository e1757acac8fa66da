Slice routing (P7 to P12)
=========================

These runs take the frozen slice on its final outline from the clock tree to
global and detailed routing, to its first sign-off (P11), and then through a
closure ECO on P11's routed database (P12). Figures come from the flow's own
reports (placement- or global-route-estimated parasitics, at SS for setup
and FF for hold) unless a sign-off run is named.

Global routing (P7 to P10)
--------------------------

With the platform's 25% reserve on every layer, global routing of P6's
database overflowed in 14 gcells, 12 of them on M5 over the SRAM block,
where M3 is blocked and vertical wires cross on M5 alone:

::

   M5              335356        129425           38.59%             0 /  3 / 12
   Total          1607422        890048           55.37%             2 /  3 / 14
   [ERROR GRT-0116] Global routing finished with congestion.

M5 and M6 reach no cell pins, so P7 keeps 15% on them and 25% on M2 to M4
(``pre_global_route.tcl``, which replaces the setting that the floorplan
stage stores). P7 then routed with no overflow and 47.7% of the tracks in
use, but missed setup by 96 ps at the clock gates of the configuration
banks. Their enables come from ``cfg_valid`` and ``cfg_addr``, which arrive
650 ps after the mean clock, and a gate is clocked ahead of its registers,
so such a gate can never meet its enable check. P8 replaces the port-driven
gates with load enables (commit ``e679d8e``, record "RTL freeze").

P8 met setup after the tree (+0.03 ps) but left 1,072 hold misses before
repair, up to 99 ps, almost all on the feedthrough read bus registers at the
center edge. Their port paths must meet setup from a 650 ps budget and hold
from a 0 ps one, and they sat on the late leaves of a free tree that spread
over 79 ps at FF. Smaller register clusters (20 sinks within 20 um) brought
the spread to 54 ps in a hand run, and P9 uses them.

===  =================  ============================  ===========================  ========
Run  Tree: setup, hold  Global route: setup WNS, TNS  Global route: hold WNS, TNS  Overflow
===  =================  ============================  ===========================  ========
P7   -9.1, -34.6        -95.6, -1,427                 -84.2, -2,379                0
P8   +0.03, -20.8       -292.1, -79,223               -294.5, -53,375              0
P9   +0.9, -21.1        -305.3, -27,491               -235.3, -36,761              0
===  =================  ============================  ===========================  ========

From the tree to global routing the slack fell by 200 to 300 ps. An SRAM
clock pin is 25 fF, and with 20 to 30 um of wire to it on a trunk net the
trunk's leaves arrive up to 120 ps later than their neighbours
(``clkbuf_leaf_6_clk_regs`` in P9). Hold buffers from the tree stage
(HB4xp67) also drove long nets, with slews up to 540 ps at SS. A separate
session on P9's database, with its own global route, read the worst
feedthrough hold path at +8.7 ps where the flow's stage read -235 ps, so
only the routed database and sign-off's extraction decide. P9's detailed
routing failed on DRT-0255, with an SRAM row off the M4 tracks.

P10 ran from synthesis with every fix so far: SRAM rows on the M4 pin
tracks, a clock buffer beside each SRAM clock pin, leaves of 20 sinks within
20 um, and ``scan_en`` bounded by the shift period. The tree stage ended
clean (setup +0.54 ps, hold within the 10 ps margin with 2 hold buffers),
and global routing failed:

::

   M2              298879        178564           59.74%             3 /  0 / 10
   M4              319768        171578           53.66%             2 /  0 / 13
   Total          1684194        847281           50.31%             6 /  2 / 34
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed gcell but one lay in the 12 um strip above the SRAM block,
where the broadcast and its feedthrough cross on M2 and M4. The placer had
packed that strip to 70 to 77% of its area, against 35 to 65% east of the
block. The same run showed every side pin reaching 0.1 um past the outline,
because ``place_pin`` centers the shape on its location (``GRT-0036 Pin
in_data[155] is outside die area``), and the top's pins had the same fault.
Two fixes followed:

* The strips above and below the block carry partial placement blockages of
  45% during global placement, removed after it because the detailed placer
  takes them as hard. A trial placement of P10's database brought the north
  strip from 60 to 73% down to 27 to 37%.
* Pins at both levels are placed half their length inside the edge, and the
  floorplan check fails on a pin shape that crosses it. On P10's database it
  reported ``FAIL pins inside die: 1472 pin shapes cross the die edge``.

P11: routed and signed off
--------------------------

P11 is the slice from synthesis on the frozen RTL (commit ``e679d8e``) with
both fixes, and the first slice to reach GDS.

=========================  =============  ==========
Figure                     P10            P11
=========================  =============  ==========
Global routing overflow    34 (GRT-0116)  0
Tracks in use              50.31%         46.1%
Wire after global routing  590,276 um     540,340 um
=========================  =============  ==========

After its repair the global-routing stage read setup +0.001 ps and hold
-61.7 ps at FF, at an SRAM write data pin. Detailed routing took 2 h 49 min
on 8 threads and 20 iterations, from 36,619 violations after the first to
none. The last ones clustered in the gather crossbar (``u_gather``, x 70 to
100 um, y 0 to 40 um), on M2 and M3.

The function checks ran on the RTL alone and the rest on the routed
database, both recorded in ``signoff.csv``. A whole run of every check
afterwards ended ``SIGNOFF OPEN xfb_slice (not signed off): 24 passed; open:
structure, slack, clocks, electrical``.

==================================================  ======  ==============================
Checks                                              Result  Figure
==================================================  ======  ==============================
lock, design, bench, coverage, mutants              pass    29 of 30 mutants and 18 of 20 in control logic caught
placement, grid, macros, size, parasitics, corners  pass    34,921 synthesized cells
equiv, rtl, gatesim, crossings, lvs                 pass    gatesim 24 of 24 runs
routing, drc                                        pass    22,829 markers in 12 rules that stock blocks break too, not judged
power, ir                                           pass    26.4 mW at TT on the workload, 0.29% (VDD) and 0.30% (VSS) against 1.2%
constrained, sdc, exceptions                        pass
slack                                               fail    setup -90.7 ps at SS (347 endpoints), hold -63.3 ps at FF (43 endpoints), output setup -6.8 ps
clocks                                              fail    clock-pin slew 189.7 ps at TT on 3 of 5,610 pins (limit 60 ps), port-register skew 48.4 ps against 50 ps
electrical                                          fail    164 pins over the 320 ps slew limit at SS, ``scan_out[2]`` without a port buffer
structure                                           fail    ``scan_mode`` is unread
==================================================  ======  ==============================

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
SS, so the repair left it. The SRAM's clock arrives 58 ps after the
launching register at FF. Flat timing across the levels and the checks
that need the routed slice inside the top ran later, with the routed tops
(record "Project checks on the routed levels").

P12: closure ECO on P11
-----------------------

P12 was a scripted ECO on P11's routed database (``make eco-slice``,
``flow/scripts/eco_slice.tcl``, flow variant ``eco``, all removed with
commit ``f5778d2``). It read P11's sign-off SPEF for each corner, made the
fixes below, legalized only new and resized cells and rerouted the changed
nets. None of its six runs (P12 to P12f) beat P11, and the slice's closure
went on in a flow of record (record "Slice closure").

In P11 the four SRAM clock buffers hung on two third-level nets of the
register tree, 40 to 50 um from their drivers, and the SRAMs were clocked
about 60 ps after the registers that launch their write data at FF. Their
50 ps hold made the repair stack up to three HB4xp67 (105 to 270 ps each at
SS) on the read pointer's setup path:

::

   sram0 wd_in: setup SS -87.4 u_in/read_pointer[1]$_SDFFE_PN0P_/QN -> u_vstore/g_sram[0].u_sram/u_ram/wd_in[59]
   sram0 wd_in: hold FF -63.3 u_in/g_entry[3].body[36]$_DFF_P_/QN -> u_vstore/g_sram[0].u_sram/u_ram/wd_in[36]

The ECO fed each SRAM pair's clock buffers from a new BUFx24 beside the
tree's root, removed the hold buffers in the SRAM input cones whose setup
slack was under 50 ps (469 in P12) and let the hold repair put back what
each endpoint still needed. It also moved two registers off trunk nets to a
leaf, gave the reset register a clock buffer of its own, gave
``scan_out[2]`` a BUFx4, and ran ``repair_design`` and setup and hold repair
on the sign-off parasitics. The session's estimates:

====================  =====================  ============  ================================
Step (ECO session)    Setup WNS SS (ps)      Setup TNS SS  Hold WNS SS / FF (ps)
====================  =====================  ============  ================================
P11 at sign-off       -90.7 (347 endpoints)  -8,909        -10.3 / -63.3 (1 / 43 endpoints)
SRAM clock moved      -196.9                 -19,175       +11.2 / -12.0
469 hold buffers out  -90.7                  -1,468        +11.2 / -12.0
After repair          +6.4                   0             +31.4 / -7.0
====================  =====================  ============  ================================

Routing the ECO failed in three ways, one after the other:

* P12 and P12b stopped in detailed routing on pins without an access point:

  ::

     [ERROR DRT-1231] Pin u_vstore/g_row\[2\].row\[231\]$_DFF_P_/SE does not have access point
     [ERROR DRT-1231] Pin u_in/u_fma/stage1_addend\[67\]$_DFF_P_/SI does not have access point

  Neither pin belonged to a changed cell. Both are scan pins of SDFHx1
  flops, and the base wire reached each pin's M2 bar away from its
  preferred access point on M1 (1.0 um and 75 nm). The router's repair
  windows take in every pin that a wire end inside them touches, and stop
  when none of its access points lies inside. From P12c the script
  destroyed the wire of each net that meets one of its pins away from the
  access point (3,419 nets on the base database) and rerouted them.
* P12c routed clean in 1 h 46 min on 4 threads, but the incremental global
  router (``[INFO GRT-0009] rerouting 0 nets.``) gave no guide to the 115
  nets that the ECO created, so sign-off read 116 open nets and timing
  without their wires. P12d ran a plain global route instead, and P12e put
  the saved base guides back on every old net so that only the created nets
  took new guides.
* P12d and P12e then lost setup on the created nets themselves. The session
  had estimated no wire on a net that it created, so its repairs were sized
  as if those nets had no load. In P12e the ``repair_design`` buffer
  ``u_gather/wire10939`` (an HB1xp67) drives 45.8 fF routed:

  ::

        3   45.80  887.93  324.03  932.88 ^ u_gather/wire10939/Y (HB1xp67_ASAP7_75t_L)
                   959.14  139.84 1072.71 ^ u_gather/place7036/A (BUFx2_ASAP7_75t_L)

==============================  =================================  ==============  ================================  ======================
Sign-off                        P11                                P12c            P12d                              P12e
==============================  =================================  ==============  ================================  ======================
Old nets' guides, created nets  not applicable                     base, 115 open  plain route, routed               base, routed
Setup WNS at SS (ps)            -90.7 (347 endpoints)              -32.0 (16)      -537.2 (206)                      -461.2 (128)
Setup TNS at SS (ns)            -8.9                               -0.19           -27.3                             -19.2
Hold WNS at FF (ps)             -63.3 (43 endpoints)               -12.4 (1)       -44.5 (27)                        -27.6 (23)
Slew pins over 320 ps at SS     164                                35              274                               148
Capacitance at SS               passes                             passes          16 pins                           13 pins
Clocks                          clock-pin slew 189.7 ps on 3 pins  passes          port skew 58.0 ps on ``reset_n``  passes
Open nets                       0                                  116             1 (``u_regs/net7270``)            1 (``u_regs/net7270``)
==============================  =================================  ==============  ================================  ======================

The open net in P12d and P12e came from a pin swap of the setup repair
(``RSZ-0043`` on ``u_regs/_2240_``). The script compared nets with the base
by cell names only, so the swapped nets kept base wires that ended on the
other pin. P12f compared them by cell and pin name (871 changed nets, none
with a wire left), estimated every net that the resizer touched from
placement before reading the SPEF, and barred the HB cells in
``repair_design``. A scratch session had shown the placement estimate of
P12e's 115 created nets at 644.6 fF against 1,306.8 fF routed. P12f ran the
edit phase and the global route only (flow variant ``eco2``). Its session
ended at +0.7 ps of setup at SS and -5.4 ps of hold at FF after
legalization, but with the 889 changed nets on the global route's estimates
it read -199.9 ps of setup at SS and -133.1 ps of hold at FF, with 93 slew
pins at SS. A second round of repair on those estimates gave -290.6 ps of
setup at SS after another global route and was taken out, because
``repair_design`` buffers a net by its Steiner length and cannot mend a load
that comes from a detour of the route.

Not checked on the ECO: DRC, antennas, IR drop and the timing views of
P12c to P12e, which did not beat P11, and detailed routing and sign-off of
P12f. The fix for the swapped pins was checked by the count of changed nets
only, since P12f swapped none. P12f's hold reading at the reset register
(its clock at 365.5 ps on the route's estimate) was not traced further.
