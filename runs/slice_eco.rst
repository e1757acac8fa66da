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
destroyed after the first stop did not reach it. For P12b the script
destroyed the wires of every net on that cell and on the cells within 2 um
before routing. P12c replaced that by the general rule described below.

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


Third run (P12c)
----------------

Neither stopped pin belonged to a cell or net that the ECO had changed. Both
are scan pins of SDFHx1 flops (SE and SI), whose pin shapes include a bar
on M2, and in both cases the base wire reached that bar with a plain M2
segment at its end, away from the pin's preferred access point on M1:

.. list-table::
   :header-rows: 1

   * - Pin
     - Wire end on the M2 bar (um)
     - Access point (um)
   * - ``u_vstore/g_row[2].row[231]/SE``
     - x 95.76
     - x 96.74, 1.0 um away
   * - ``u_in/u_fma/stage1_addend[67]/SI``
     - x 80.94
     - x 80.87, 75 nm away

The pin access itself was ruled out. ``pin_access`` on the edited database
changed the preferred access points of none of the 144,591 connected pins
against those that the base database holds. The router's repair passes split the die into windows and take in
every pin that a wire end inside the window touches, and they stop with
DRT-1231 when none of that pin's access points lies in the window. The
first passes of an ECO sweep the whole die with new window offsets, so
such a wire end on any net can meet a window edge. The late passes of P11
visited only windows with violations, which is the likely reason why P11
never met one.

The script now scans every routed net after the edits. It destroys the wire
of each net that has a wire shape overlapping one of its standard-cell pin
shapes on the same layer where the overlap does not cover the pin's
preferred access point (10 nm tolerance). Those nets are routed again from
their global routing guides in the first pass. Macro pins are 24 nm
squares and are not scanned. On the base database the rule finds 3,419
nets, both stopped pins among them, and the distances are:

.. list-table::
   :header-rows: 1

   * - Wire end to access point
     - Nets
   * - over 20 nm
     - 3,419
   * - over 50 nm
     - 3,083
   * - over 100 nm
     - 498
   * - over 500 nm
     - 87

A weaker rule would need the router's full list of access points, which
the Tcl interface does not return, so every net found is rerouted.

P12c also pads the hold misses that the repair leaves. Every endpoint under
+5 ps of hold at FF whose setup slack is 60 ps or more gets an HB1xp67 in
front of its pin, in up to three passes. Twenty cells were placed, 18 of
them within 5.2 um of the west edge, and the session's hold estimate at FF
went from -7.0 ps to +3.4 ps. None of the 157 new or changed cells uses a
master from the flow's ``DONT_USE_CELLS`` list.

::

   eco: hold         fast setup WNS     73.5 TNS        0.0  hold WNS    -7.0 TNS      -9.0
   eco: 20 delay cells on hold endpoints
   eco: hold_pads    fast setup WNS     73.5 TNS        0.0  hold WNS     3.4 TNS       0.0
   eco: legalizing 130 new or resized cells
   eco: rerouting 722 changed nets
   eco: destroyed the wires of 3395 nets that meet a pin away from its access point

Detailed routing passed the third pass, where P12b had stopped, and raised
no DRT-1231:

.. list-table::
   :header-rows: 1

   * - Pass
     - Kind
     - Time (min)
     - Violations after
   * - 0
     - optimization
     - 17.8
     - 11,049
   * - 1
     - optimization
     - 17.0
     - 958
   * - 2
     - optimization
     - 8.6
     - 641
   * - 3
     - optimization
     - 5.7
     - 66
   * - 4
     - guides tiles
     - 10.6
     - 59
   * - 5
     - guides tiles
     - 11.9
     - 59
   * - 6
     - stubborn tiles
     - 27.1
     - 2
   * - 7
     - guides tiles
     - 0.6
     - 2
   * - 8
     - stubborn tiles
     - 7.2
     - 0

Detailed routing took 1 h 46 min on 4 threads and ended clean:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 05:49:30, elapsed time = 01:46:17, memory = 15336.22 (MB), peak = 18088.29 (MB)

The 59 violations left after pass 5 lay in two spots of the gather crossbar
(x 80 to 85 um at y 15 to 20 um and y 30 to 35 um), beside the vstore row
clock buffers. They were 23 metal spacing, 19 shorts, 14 end-of-line and 3
cut violations, 44 of them on M2. The guides-tile passes ran on about one
core each. The whole ECO, from loading to the filled database, took about
1 h 55 min, of which the edits and the scan for stray wire ends took under
5 minutes.

P12c results
------------

``make eco-slice`` wrote the eco variant to GDS, and sign-off judged it as
``xfb_slice.eco_1``:

::

   FAIL  routing      5 of 6 items passed, 440 s
           fail opens: 116 of 39053 signal nets open: scan_out[2] (port_buffer_scan_out_210914/Y on M1 at 88.163 102.096 um does not reach port scan_out[2]), u_gather/net10928 (...) and 111 more
   OPEN  slack        33 of 36 items passed, 199 s
           fail setup/func/SS: -0.031976 ns (at least 0), u_gather/lane_keep[7]$_DFF_P_/QN to u_gather/beat_data[229]$_DFF_P_/D; 16 of 11546 endpoints miss, by 0.1923 ns in all
           fail hold/func/FF: -0.012411 ns (at least 0), u_in/ft_far_in_data[241]$_DFFE_PP_/QN to u_in/g_entry[2].body[241]$_DFF_P_/D; 1 of 11546 endpoints miss, by 0.01241 ns in all
   OPEN  electrical   7 of 13 items passed, 199 s
           fail slew/func/SS: 35 pins over; worst u_in/place7622/A 0.4057 ns (at most 0.32)
   FAIL  clocks       10 of 11 items passed, 534 s
           fail pending/*: nothing fails under the pending row xfb_slice:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - Check
     - P11 (sign-off)
     - P12c (sign-off)
   * - Setup WNS at SS, func
     - -90.7 ps, 347 endpoints
     - -32.0 ps, 16 endpoints
   * - Setup TNS at SS, func
     - -8.9 ns
     - -0.19 ns
   * - Hold WNS at FF, func and shift
     - -63.3 ps, 43 endpoints
     - -12.4 ps, 1 endpoint
   * - Slew over 320 ps at SS
     - 164 pins, worst 422.6 ps
     - 35 pins, worst 405.7 ps
   * - Clock-pin slew at TT
     - 189.7 ps on 3 pins
     - passes
   * - Open nets
     - 0
     - 116
   * - DRC, equivalence
     - pass
     - pass
   * - LVS
     - pass
     - fails on the open nets

The routing is not usable. The incremental global router gave no guides to
the 115 nets that the ECO created (the repair buffers' nets, the hold pads,
the reset clock buffer and the ``scan_out[2]`` port buffer), so detailed
routing never routed them and reported no violation. The flow's final
report shows the same database at -32.0 ps of setup and -9.3 ps of hold.
Every timing figure of P12c therefore lacks the wires of those nets and
only bounds what a complete routing can reach. The clock-pin slew fix and
the SRAM clock move hold up, and the clocks check passes.

The script now replaces the incremental global route by a plain
``global_route`` after the edits. On the edited P12c database before
routing it took 7 s and left no net without a guide, against 115 nets
after the incremental route. The script also stops after global routing
when any net with two or more pins has neither a wire nor a guide, so that
a round cannot spend two hours of detailed routing on the same fault.

Not checked after P12c
----------------------

* The plain global route was run only as far as its guides. No detailed
  routing or sign-off has been run with it, so the next ``make eco-slice``
  is its first full test. Detailed routing of P12c took 1 h 46 min.
* The timing views of the eco variant (``make views-slice-eco``) were not
  written, because they would carry the open nets to the top.
* Antennas, IR drop, the power grid and the rest of the full sign-off were
  not run on the eco variant.

Fourth run (P12d)
-----------------

P12d ran the script with the plain global route after the edits. Every net
had a guide, and detailed routing ended with no violation after the same
full reroute of the 3,395 nets that meet a pin away from its access point.
Sign-off of the eco variant (``--only slack,clocks,electrical,routing,lvs,equiv``,
run ``xfb_slice.eco_2``, no DRC) is worse than P11:

.. list-table::
   :header-rows: 1

   * - Check
     - P11
     - P12d
   * - Setup at SS, func
     - -90.7 ps, 347 endpoints
     - -537.2 ps, 206 endpoints, -27.3 ns in all (``u_gather/lane_word[3]`` to ``beat_data[38]``)
   * - Hold at FF
     - -63.3 ps, 43 endpoints
     - -44.5 ps, 27 endpoints (``u_in/u_fma/stage3_x[1]`` to ``reset_n`` SI)
   * - Slew over 320 ps at SS
     - 164 pins
     - 274 pins, worst 1.144 ns at ``u_gather/_18963_/B1``
   * - Clocks
     - clock-pin slew 189.7 ps on 3 pins
     - clock-pin slew passes; port skew 58.0 ps at SS on ``reset_n``, whose register has its own clock buffer
   * - Routing, LVS
     - pass
     - one net open (``u_regs/net7270``)
   * - Equivalence
     - pass
     - pass

The rerouted nets include the gather crossbar's, whose new wires are longer
and slower than P11's, and the ECO's repairs were sized on P11's wires. The
full reroute therefore does not serve as an ECO here. The base variant
stays the slice's layout, and the next round must keep the crossbar's wires
(a narrower rule, or the pins' full access-point lists) before it routes.

Fifth run (P12e)
----------------

P12c and P12d differ only in the global route after the edits. A scratch
session on the edited database, before any global route (the edits and
wire clearing of both runs), counted what each route does to the guides:

.. list-table::
   :header-rows: 1

   * - Global route
     - Guides
     - Old nets on their base guides
     - Routable nets without wire or guide
   * - none
     - 492,668
     - 38,937 of 38,937
     - 115
   * - incremental, the 115 nets reconnected after ``-start_incremental``
     - 492,668
     - 38,937 of 38,937
     - 115
   * - plain
     - 514,555
     - 36,284 of 38,937
     - 0
   * - plain, then the saved guides put back
     - 499,703
     - 38,937 of 38,937
     - 0

With ``-verbose`` the incremental router reports
``[INFO GRT-0009] rerouting 0 nets.``, so it routes none of the nets that
the ECO created, even when they are reconnected as the changed nets are,
and saves no guide. P12c therefore routed every old net, the 722 changed
nets too, on its base guides, which is the count of 492,668 that its
detailed routing read. That approach cannot be made to work by
reconnection.

The script now saves the guides of every net after the wire clearing
(layer, via layer, box and the flags), runs the plain global route,
clears the guides of each saved net and creates the saved ones again
with ``odb::dbGuide_create``. Only the 115 created nets keep the guides of
the new route. The stop on nets without wire or guide stays.

::

   eco: kept the guides of 38937 nets, 115 nets routed on new guides
   [INFO DRT-0157] Number of guides:     499118

Detailed routing ended clean after 2 h 21 min on 4 threads (P12c 1 h 46 min). The first
passes left a little more than in P12c (12,902, 1,389 and 992 violations
after passes 0 to 2, against 11,049, 958 and 641), and the last
violations sat in the same two spots of the gather crossbar as in P12c:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 08:00:24, elapsed time = 02:20:37, memory = 15836.90 (MB), peak = 18234.93 (MB)

The flow's final report of the eco variant already shows that the guides
were not the cause of P12d's loss:

::

   finish__timing__setup__ws -461.208
   finish__timing__setup__tns -21905.4
   finish__timing__hold__ws -29.9717

The worst path runs through a buffer that ``repair_design`` inserted in
the ECO session, ``u_gather/wire10939`` (an HB1xp67),
whose output net ``u_gather/net10934`` is one of the 115 nets that had
no guide in P12c and stayed open there.
Routed, that net carries 45.8 fF, and the buffer takes 324 ps with an
output slew of 888 ps at SS:

::

        6   14.28   89.12   65.78  601.37 ^ u_gather/_20964_/Y (AND3x2_ASAP7_75t_SL)
                                            u_gather/_01444_ (net)
                    91.00    7.47  608.85 ^ u_gather/wire10939/A (HB1xp67_ASAP7_75t_L)
        3   45.80  887.93  324.03  932.88 ^ u_gather/wire10939/Y (HB1xp67_ASAP7_75t_L)
                                            u_gather/net10934 (net)
                   959.14  139.84 1072.71 ^ u_gather/place7036/A (BUFx2_ASAP7_75t_L)
       17   17.61  127.91  137.17 1209.88 ^ u_gather/place7036/Y (BUFx2_ASAP7_75t_L)

The ECO session estimates no wire for a net that it creates, so its
repairs were sized as if such nets had no load, and P12c's sign-off figures
lacked exactly those wires. The setup loss of P12d came from the nets
that the ECO made, not from the new guides of the old ones.

P12e results
------------

Sign-off judged the eco variant as ``xfb_slice.eco_3``
(``--only slack,clocks,electrical,routing,lvs,equiv``):

::

   OPEN  slack        26 of 36 items passed, 409 s
           fail setup/func/SS: -0.46121 ns (at least 0), u_gather/lane_word[3]$_DFF_P_/QN to u_gather/beat_data[53]$_DFF_P_/D; 128 of 11546 endpoints miss, by 19.18 ns in all
           fail hold/func/FF: -0.027579 ns (at least 0), u_in/g_entry[4].body[142]$_DFF_P_/QN to u_vstore/g_sram[2].u_sram/u_ram/wd_in[14]; 23 of 11546 endpoints miss, by 0.4388 ns in all
   OPEN  electrical   1 of 13 items passed, 409 s
           fail slew/func/SS: 148 pins over; worst u_gather/_18963_/B1 1.038 ns (at most 0.32), u_gather/_18934_/A2 1.038 ns (at most 0.32)
           fail capacitance/func/SS: 13 pins over; worst u_gather/wire10939/Y 45.8 fF (at most 23.04), u_gather/load_slew10930/Y 42.7 fF (at most 23.04)
   FAIL  routing      5 of 6 items passed, 553 s
           fail opens: 1 of 39053 signal nets open: u_regs/net7270 (u_regs/_2240_/A on M1 at 99.468 83.317 um does not reach u_regs/_2158_/B)
   FAIL  clocks       10 of 11 items passed, 953 s
           fail pending/*: nothing fails under the pending row xfb_slice:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - Check
     - P11
     - P12c
     - P12d
     - P12e
   * - Guides of old nets
     - not applicable
     - base
     - plain route
     - base
   * - Created nets
     - not applicable
     - 115 open
     - routed
     - routed
   * - Setup WNS at SS, func (ps)
     - -90.7 (347 endpoints)
     - -32.0 (16)
     - -537.2 (206)
     - -461.2 (128)
   * - Setup TNS at SS, func (ns)
     - -8.9
     - -0.19
     - -27.3
     - -19.2
   * - Output setup at SS (ps)
     - -6.8
     - passes
     - -355.1 (12 endpoints)
     - -345.7 (10 endpoints)
   * - Hold WNS at FF (ps)
     - -63.3 (43 endpoints)
     - -12.4 (1)
     - -44.5 (27)
     - -27.6 (23)
   * - Slew over 320 ps at SS
     - 164 pins
     - 35 pins
     - 274 pins
     - 148 pins
   * - Capacitance over the limit at SS
     - passes
     - passes
     - 16 pins
     - 13 pins
   * - Clocks
     - clock-pin slew 189.7 ps on 3 pins
     - passes
     - port skew 58.0 ps on ``reset_n``
     - passes
   * - Open nets
     - 0
     - 116
     - 1 (``u_regs/net7270``)
     - 1 (``u_regs/net7270``)
   * - Equivalence
     - pass
     - pass
     - pass
     - pass

P12e is worse than P11 on setup, slew, capacitance and routing, and
better on hold and clocks, so P11 stays the slice's layout. DRC, antennas and the timing views were
not run on P12e. P12c's figures were better only because the wires of
its created nets were missing. Every run that routes those nets gives
about the same result whichever guides the old nets follow. The next
round must size the ECO's new buffers on estimated or extracted wires
instead of none, for example by a second repair on the routed eco variant
with its own parasitics.

``u_regs/net7270`` is a net that the ECO neither changed nor cleared.
It kept its base wire up to detailed routing, and both P12d and P12e end
with its pin ``u_regs/_2240_/A`` cut off on M1, so the open comes from
detailed routing. Its cause has not been read yet, and the rule for stray
wire ends does not catch it.

Not checked after P12e
----------------------

* DRC, antennas, IR drop and the rest of the full sign-off were not run on
  P12e, because it does not beat P11.
* The timing views of the eco variant were not written, for the same
  reason. The top still reads P11's views.
* The guide counts in the first table come from a scratch session on the
  edited database without timing loaded, so its plain route differs a
  little from the ECO's own (499,118 guides read by P12e's detailed
  routing, against 499,703 there).

Sixth run (P12f), edit phase
----------------------------

P12f changes how the ECO session sees the wires of the nets that it
creates or changes. Only the edit phase was run, up to the global route,
with ``make -f flow/flow.mk eco-slice-edit FLOW_CORES=3``. It writes the
flow variant ``eco2`` and stops before detailed routing
(``ECO_STOP_BEFORE_ROUTE=1``). No detailed routing and no sign-off run
was made, so every P12f figure below is the session's own estimate.

Wire load of changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~

Up to P12e the session held sign-off's SPEF only, so a net that the
resizer created or changed carried its pins' load and no wire. A scratch
session on P12e's own placement estimated every net from its pins' places
and compared the wire capacitance with P12e's sign-off SPEF at SS:

.. list-table::
   :header-rows: 1

   * - Nets of P12e
     - Placement estimate (fF)
     - Routed (fF)
     - Routed over estimate, median
   * - 115 created by the ECO
     - 644.6
     - 1,306.8
     - 1.65
   * - 542 created or changed
     - 1,374.7
     - 2,218.1
     - 1.19

The worst nets are the repair buffers' outputs in the gather crossbar.
``u_gather/net10934`` (driven by ``wire10939``) spans 53 um between its
pins and was estimated at 9.2 fF. Its global-route guides were 345 um
long and its routed wire 228 um, for 44.3 fF. The placement estimate is
therefore far better than no wire, but it cannot see such detours.

The script now runs ``estimate_parasitics -placement`` before
``read_spef``. The estimate sets the resizer's parasitics source, and
``read_spef -corner`` then gives each corner a parasitics set that holds
only the extracted nets, so unchanged nets keep sign-off's parasitics and
every net that the resizer touches is estimated into that set. Nets that
the script reconnects by plain odb calls (the SRAM clock feed and the two
moved clock pins) and every changed net after legalization are estimated
with ``est::estimate_parasitic_net``, followed by ``sta::delays_invalid``
because the per-net estimate does not invalidate the cached delays.
The detailed placement that frees the filler sites must now run before
the estimate. It touches every cell, and in the first attempt the next
resizer command stopped with:

::

   [ERROR EST-0104] inconsistent parasitics state

Delay cells as repeaters
~~~~~~~~~~~~~~~~~~~~~~~~

The long-wire repair of ``repair_design`` starts each repeater from the
weakest buffer on the resizer's list and sizes it for the load it
computes. The flow frees the HB delay cells for hold repair, so that
buffer is HB1xp67, and with no wire on the new nets the computed load was
small enough to keep it. P12e's new cells held 24 HB1xp67 outside the hold
repair (17 ``wire``, 5 ``load_slew`` and 2 ``split`` buffers). The script
now bars ``HB*`` during ``repair_design`` and the setup repair and frees
the cells again for the hold repair. P12f's new repeaters are BUFx2 to
BUFx16f, with no HB cell among them, and the HB cells are the hold
repair's 96 HB4xp67 and the 72 HB1xp67 hold pads.

Open net in P12d and P12e
~~~~~~~~~~~~~~~~~~~~~~~~~

The setup repair swaps commutative inputs (``RSZ-0043``, two cells in
P12e). It swapped A and B of ``u_regs/_2240_`` and A and D of
``u_gather/_13863_``. The script compared each net with the base by the
names of its cells only, so the four nets on those pins
(``u_regs/net7270``, ``u_regs/_0250_``, ``u_gather/net7746`` and
``u_gather/net6643``) counted as unchanged and kept base wires that ended
on the other pin. Detailed routing left ``u_regs/net7270`` open at
``u_regs/_2240_/A``. The script now compares nets by cell and pin name. In
P12f's edited database, 871 nets have other pins than in the base, and
none of them still has a wire. The setup repair swapped no pin in P12f,
so the fix is checked there by that count only.

P12f session figures
~~~~~~~~~~~~~~~~~~~~

Setup and hold are worst slack in ps. Slew and capacitance count the pins
over the library limits (320 ps of slew at both corners).

.. list-table::
   :header-rows: 1

   * - Reading
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Slew pins SS / FF
     - Cap pins SS / FF
   * - P11, sign-off parasitics
     - -90.7
     - -10.3
     - +63.9
     - -63.3
     - 164 / 59
     - 0 / 0
   * - P12e session, after the hold pads
     - +5.5
     - +31.4
     - +73.5
     - +3.4
     - not read
     - not read
   * - P12f, after repair_design
     - -61.5
     - +10.0
     - +75.2
     - -31.0
     - 37 / 30
     - 0 / 0
   * - P12f, after the hold pads
     - +0.7
     - +31.4
     - +75.2
     - -0.4
     - 17 / 11
     - 0 / 0
   * - P12f, legalized
     - +0.7
     - +31.4
     - +75.2
     - -5.4
     - 17 / 11
     - 0 / 0
   * - P12f, changed nets on global-route estimates
     - -199.9
     - -101.9
     - -36.9
     - -133.1
     - 93 / 76
     - 0 / 0
   * - P12e, sign-off
     - -461.2
     - not read
     - not read
     - -27.6
     - 148 at SS
     - 13 at SS

P12f removed 452 hold buffers from the SRAM input cones (P12e 469),
inserted 44 buffers in 64 nets with slew misses, and the hold repair found
189 endpoints and ended with RSZ-0064 at -12.6 ps, before 72 hold pads.
889 nets are rerouted, 3,371 more lose their wires for the access-point
rule, and 220 nets got new guides.

The last row is a reading for the record, made after the global route. It
takes the route's estimate of each of the 889 changed nets and keeps
sign-off's parasitics for the rest. The changed nets' load at SS rose
from 2,905.8 fF (placement estimate, pins included) to 4,605.5 fF. The
worst setup path runs through a long-wire repeater of this run:

::

    85.5   32.2   45.9  805.2 v u_gather/wire10926/Y (BUFx16f_ASAP7_75t_R)
     0.5   37.4  413.1 1218.2 v u_gather/_18963_/Y (AO32x1_ASAP7_75t_R)

Its load pin ``u_gather/_18963_/B1`` reads 760 ps of slew there, and is
the worst slew pin of P12e's sign-off as well (1.038 ns). The hold miss at
FF is at the reset register (``rst_n`` to ``reset_n``), whose clock comes
through its own clock buffer and arrives at 365.5 ps on the route's
estimate, against 176.3 ps at the input's reference. P12e routed the same
clock buffer, passed the clock checks and had its worst hold miss
elsewhere, so that figure is taken as a pessimism of the route's estimate
for clock nets, but this is not proven.

A second round of ``repair_design`` and setup and hold repair on the
route's estimates was tried and taken out again. It closed setup in the
session (+5.6 ps at SS), but ended at -60.1 ps of hold at FF, and after a
second global route the same reading gave -290.6 ps of setup at SS and 104
slew pins, with EST-0026 (missing route to pin) on more than 1,000 pins.
``repair_design`` buffers a net by its Steiner length, so it cannot mend
a net whose load comes from a detour of the route.

Not checked after P12f
~~~~~~~~~~~~~~~~~~~~~~

* Detailed routing, the fill, the final report and sign-off were not run
  on P12f. Whether the setup and slew misses of P12e are gone is
  therefore open, and the global-route reading says that the crossbar's
  created nets will still miss if they are routed on new guides that
  detour as in P12e.
* The fix for the open net was checked by the count of changed nets with
  wires left, not by a routing run, because P12f swapped no pins.
* The reset register's hold reading on the route's estimate was not
  traced further.
