Slice F8 and top T37 to T38
===========================

Slice F8
--------

F8 is F7 carried on: the same clone, pulled to ``d62f270`` (no change to
the slice's RTL, constraints or flow since F7), routed again from F7's
global route with 10 threads. Detailed routing repeated F3 and F7 pass for
pass (30,672, 15,530, 16,802 ... 11, 11, 4, 2, 2, 1 ... 0 markers) and
ended clean after 31 passes in 3 h 23 min; the routing repair found
nothing to do. The flavour swaps then made 274 swaps, as in F3.

The hold ECO (F8e) ran next, before the filler cells, on the route's own
extraction with the flow's constraints, which also time ``scan_en`` into
the SE pins:

====================================================  ==================================
Step                                                  Result
====================================================  ==================================
endpoints under 10 ps of hold at FF or SS             257, worst -18.6 ps (SE pins of
                                                      ``u_vstore/g_row[0]``)
delay cells added                                     234
left for setup (under 70 ps before, 40 ps after)      23 feedthrough and ``cfg`` registers
worst four after one cell                             -2.8 to -5.7 ps (flow's timing)
incremental route                                     DRT-1231 twice (a flop pin beside
                                                      a new cell had no access point);
                                                      then 1,312, 856 ... 616, 608 markers
====================================================  ==================================

The markers lay on every layer from M1 to M6 (shorts, spacing and
end-of-line rules) and stopped falling after the fourth pass, so F8e was
stopped. The cause was not found in this session. The ECO destroys the
wires of every net that it splits and routes them inside guides widened
from the old net's, and the second retry also freed a scan-enable net.
An ECO on the routed database is therefore not the slice's hold repair;
the flow keeps it off by default until that is mended
(``XFB_ECO_HOLD``).

A second trial (F8h) gave the ECO only the five endpoints that F8's
sign-off names (``XFB_ECO_HOLD_PINS``): one delay cell each, which took
them from -14.2 to -2.8 ps and from -2.4 to -0.5 ps to +10.4 to +14.3 ps
on the flow's timing. Its incremental route stopped on DRT-1231 at the
same two pins as F8e (``u_in/g_entry[4].body[123]`` D and
``u_in/g_entry[5].body[151]`` SE), neither beside a new cell, and after the
retry that freed their nets, one of them a scan-enable net, the first
pass left 431 markers and the second 381. So the stall comes from routing in a new session
on this database and from the retries, not from the number of cells.
F8h was stopped for the landing.

F8 is the same route without the ECO (``XFB_ECO_HOLD=0``, a copy of the
router's database in a second clone), through the filler cells, fill and
GDS, and then the full sign-off:

=====================================  =================================================
Check                                  F8 (run f8, recorded)
=====================================  =================================================
verdict                                SIGNOFF OPEN, 26 checks pass, open: slack
setup, func, SS                        +9.3 ps (``ft_near_cfg_valid`` to
                                       ``u_regs/ft_far_cfg_data[25]``)
hold, func and shift, FF               -4.1 ps on 5 of 11,790 endpoints (-9.8 ps in
                                       all), ``scan_in[1]`` to
                                       ``u_vstore/g_row[3].row[230]`` SI
hold, func, SS                         +15.5 ps
static IR drop (0.95% bar)             VDD 2.88 mV (0.412%), VSS 2.69 mV (0.385%)
power, ``test=workload``, TT           27.75 mW (SRAMs 19.35 mW)
cells, areas, wire                     32,877 synthesized; 5,580.9 um2 of cells;
                                       433,415 um of wire
=====================================  =================================================

Every figure equals F3's, and the final report's routing picture is the
same file byte for byte as F3's (``xfb_slice_f3_route.png``), so F8 is F3
rebuilt on a clean clone of the current flow. Its run wrote the slice's
figures into ``runs/signoff.csv``. The five scan links remain the slice's
only open item.

Top T37 and T38
---------------

T37 and T38 ran on the RTL with the outer slices' restart tables and F7's
clock-tree views, to global placement, on the trial commit ``c39b382``
(reverted, so that neither setting is in the flow).

The slices block M1 to M6, so every horizontal wire between the die's
ends and the center runs in the spine under the slices. T33's placement
(picture below, placement density in 5 um bins) drew the register file
onto the west spine at the 20% that the spine was held to, and its wires
overflowed the spine's tracks. T37 held the spine to 5%, its ends to 20%
and the gaps beside the slices to 10%, and raised the placement density
to 0.78, so that the center alone would take the top's cells. T38 added a
fence for the AHB-Lite slave at the center end of the west spine, so that
the register file would meet the register bus beside the center.

.. image:: xfb_t33_density.png

=====  ===========================================  =============================================
Run    Change                                       Result
=====  ===========================================  =============================================
T37    density 0.78; spine 5%, its ends 20%, gaps   GPL-0305 after iteration 7,050 (26 min);
       beside the slices 10%                        the first routability pass found 52.65% of
                                                    the tiles over; target density raised to 0.826
T38    T37 with the AHB-Lite slave's 314 cells      GPL-0304 at the first iteration
       fenced in the last 40 um of the west spine
=====  ===========================================  =============================================

T37's log gives the cause. At its first routability pass the top's own
cells took 10,901 um2 (7,922 um2 at the start, then routability and
timing inflation) against 13,194 um2 of free rows, 83% of what the center
and the held spine can take. The top's cells no longer fit the center as
floorplanned, whatever the spine's hold, and the die is at the
specification's area. The scheduler's restart tables took the scheduler
from 1,796 um2 to 3,741 um2 in synthesis. They are now computed from a
few shared terms a view and buffer, with the same charge at every room
check (record "Outer slices' restart charge and the gather width of 8"),
which takes the scheduler alone from 2,859 to 1,976 um2 in a quick
synthesis. The top's own synthesis of ``ce85717`` (run T39, synthesis
only) gives the scheduler 2,237 um2 and the top 50,462 um2 at all levels,
against 3,741 and 51,966 um2 for T36's RTL and 1,796 and 50,021 um2 for
T33's. The top has not been placed with them.
