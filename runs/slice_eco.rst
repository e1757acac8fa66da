Slice closure ECO (P12)
=======================

P12 is a scripted ECO on the routed slice of P11. It reads the base
database with the parasitics of P11's sign-off run, one SPEF for each corner,
makes the fixes below, legalizes only new and resized cells, reroutes the
changed nets and writes the flow variant ``eco``. The RTL, the pins, the
outline and the abstract are unchanged. You run it with ``make eco-slice``
(``flow/scripts/eco_slice.tcl``), and sign-off reads it with
``-D variant=eco``.

SRAM clock and hold buffers
---------------------------

In P11 the four SRAM clock buffers hung on two third-level nets of the
register tree, 40 to 50 um from their drivers. At FF the SRAMs were clocked
about 60 ps after the registers that launch their write data, and the SRAMs
need 50 ps of hold, so the flow's hold repair stacked up to three hold
buffers (HB4xp67, 105 to 270 ps each at SS) behind the write data multiplexer
and the address logic. Those buffers sit on the read pointer's setup path,
which fans out to all four SRAMs and to the bypass rows, so setup failed at
the SRAM pins and the rows, and the bits left without a buffer failed hold:

::

   sram0 wd_in: setup SS -87.4 u_in/read_pointer[1]$_SDFFE_PN0P_/QN -> u_vstore/g_sram[0].u_sram/u_ram/wd_in[59]
   sram0 wd_in: hold FF -63.3 u_in/g_entry[3].body[36]$_DFF_P_/QN -> u_vstore/g_sram[0].u_sram/u_ram/wd_in[36]

The ECO feeds each SRAM pair's clock buffers from a new BUFx24 beside the
register tree's root (``clkbuf_sram_feed_0`` and ``_1``, to which
``insert_buffer`` appends a number), so the SRAMs branch off at the root
instead of the third level and are clocked ahead of the registers. It then removes the hold buffers in the
SRAM input cones (six levels) whose setup slack is under 50 ps, 469 in
P12, and lets the hold repair put back what each endpoint still needs.

Other fixes
-----------

* Three registers hung on trunk nets far from their drivers (clock slew up
  to 189.7 ps at TT). ``u_in/g_entry[0].body[150]`` and
  ``u_out/ft_near_out_data[206]`` move to the nearest leaf of their own
  subtree. The reset register at the south edge has no leaf within 50 um and
  gets a clock buffer of its own.
* ``scan_out[2]`` gets a BUFx4 beside its last register, which sits at the
  north edge and drove the south pin across the die.
* ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` run
  on the sign-off parasitics. The session estimates no wires for the nets
  that it changes (a net made by a plain reconnection read 0 fF of wire), so
  its figures are optimistic for those nets and only sign-off decides.

Routing
-------

The incremental global router starts only after the edits, because its
update of a net that still has detailed wires and gained a pin stops with
GRT-0703, and with the global-routing source set for the resizer, a buffer
insertion next to a plain reconnection stopped with EST-0104 (inconsistent
parasitics state). With the flow's 25% reserve the router read the routed
slice as congested (GRT-0232), so the ECO keeps 5%. Each changed net, 675 in
P12, loses its wires and is reconnected once after ``-start_incremental``, so
that the router takes it as changed.

Detailed routing stopped after its first pass of 14 minutes on a pin without
an access point, and again at the same pin when it was run a second time in
the same session:

::

   [ERROR DRT-1231] Pin u_vstore/g_row\[2\].row\[231\]$_DFF_P_/SE does not have access point

The router keeps its own copy of the design between runs, so wires
destroyed after the first stop did not reach it. The script now destroys the
wires of every net on that cell and on the cells within 2 um before routing.

Results
-------

The table gives P11's sign-off figures and the ECO session's own estimates
for P12 after its repairs, before routing. The session reads sign-off's
SPEF for unchanged nets and wire load models for changed ones (EST-0027).

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Slew over 320 ps at SS
     - Clock-pin slew at TT
   * - P11
     - sign-off
     - -90.7 (347 endpoints)
     - -8,909
     - -10.3 / -63.3 (1 / 43 endpoints)
     - 164 pins
     - 189.7 ps (3 pins)
   * - P12, SRAM clock moved
     - ECO session
     - -196.9
     - -19,175
     - +11.2 / -12.0
     - not read
     - not read
   * - P12, 469 hold buffers out
     - ECO session
     - -90.7
     - -1,468
     - +11.2 / -12.0
     - not read
     - not read
   * - P12, after repair
     - ECO session
     - +6.4
     - 0
     - +31.4 / -7.0
     - not read
     - not read

The moved SRAM clock turned the write data hold misses into setup misses, as
expected while the hold buffers were still in place. Their removal took the
setup TNS from -19.2 ns to -1.5 ns with no loss of hold. ``repair_design``
then inserted 44 buffers in 64 nets with slew misses, and the setup repair
resized 53 cells (45 of them to a faster threshold flavour). The hold repair
found 110 endpoints, resized 3 cells, inserted no buffer and ended with
RSZ-0064, leaving -7.0 ps at ``u_vstore/g_row[1].row[2]`` (scan input) and
``u_regs/ft_far_cfg_data[21]``.

Detailed routing of the 675 changed nets and the 264 cleared ones ended its
first pass with 8,474 violations, against 36,619 after the first pass of P11.

Not checked
-----------

* P12 has no sign-off run yet: at the time of writing its detailed routing
  had not converged, so slack, clocks, electrical, routing, DRC, LVS and
  equivalence of the variant are not judged, and every figure for P12 above
  is the ECO session's estimate.
* The session set no ``DONT_USE_CELLS``, which the flow's stages apply, so
  the resizer was free to pick cells that the flow bars. The cells it added
  and swapped are not yet checked against that list.
* The SRAM read paths gain from the earlier clock, and their setup slack was
  339 ps or more at SS in P11. They and the address hold (17 ps at FF in P11)
  are read again only by sign-off.

Second run (P12b)
-----------------

P12b ran the script again with ``set_dont_use`` of the flow's list added after
loading. The edits repeated P12's estimates (setup +5.5 ps at SS, hold -7.0 ps
at FF after the repairs). Detailed routing passed the pin of P12 and ended
its first two passes with 8,522 and 1,803 violations, then stopped in the
third on another pin without an access point:

::

   [ERROR DRT-1231] Pin u_in/u_fma/stage1_addend\[67\]$_DFF_P_/SI does not have access point

The workaround for one named pin does not generalize. The next round must
clear the wires round every cell that the ECO added, moved or resized before
it routes, as the clock tree's trunks and neighbours move with them. P12b
wrote no database, so the eco variant still has no sign-off run.

