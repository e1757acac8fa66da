Top closure (T15 to T22)
========================

T15 runs the top again from the floorplan with a new clock tree setup, a
reworked power grid and repair after global routing, on T14's RTL, netlist
and slice views (P11). T18 to T18d rebuild it from the committed flow, and
T18d is routed and signed off. T19 to T21 try a wider attribute pin field
and an ECO, and T22, which is T18d with flavour swaps, is the top's layout
of record.

Clock tree (T15, T16)
---------------------

T14's clock pins arrived between 782 and 1,552 ps at SS on the routed
layout, though the tree builder's own estimate spread them over about
210 ps at FF. The difference lay in a few long clock nets that cross an SRAM
column, where M4 is blocked and only M6 runs across, so the router detoured
them. ``clknet_3_3__leaf_clk_regs``, from a tap at x 296 um to 15 leaves at
x 345 to 396 um, routed 380 um and gave 400 ps of wire delay at FF. The
H-tree's taps, pushed out of the SRAM columns, drove leaves up to 100 um
away, and the macro tree grouped clock gates within 270 um. Leaf clusters
and macro-tree groups are now held to 20 um
(``-sink_clustering_max_diameter``, ``-macro_clustering_max_diameter``), the
tree's segments get a buffer every 60 um (``-distance_between_buffers``), and
``repair_clock_nets -max_wire_length 60`` buffers every longer clock net
after the tree (21 nets, 31 buffers in T15).

Probes from T14's placement to global routing without repair, at SS on the
global routes:

=====  =================================================================  ===========  =========  =============================
Probe  Change                                                             Setup WNS    Setup TNS  Clock pins, 5% to 95%
=====  =================================================================  ===========  =========  =============================
T14    stock settings                                                     -1,253.5 ps  -2,048 ns  782 to 1,552 ps (routed, all)
T15a   macro groups 20 um, buffers every 60 um, long clock nets buffered  -644.3 ps    -990 ns    not read
T15c   as T15a, and leaf clusters 20 um                                   -698.6 ps    -410 ns    761 to 1,147 ps
T16a   as T15c, and a buffer for each region between the SRAM columns     -458.9 ps    -224 ns    807 to 1,094 ps
=====  =================================================================  ===========  =========  =============================

T15 takes the settings of T15c, and read its own clock pins between 766 and
884 ps (5% to 95%, SS, global routes). The region split of T16a still let
clock gates whose registers lie on both sides of a column cross it. Probe
T16b also cloned such gates for each region and clocked the SRAMs from their
region's buffer, and its global routing still overflowed in 49 to 76 gcells
after four rounds of 30 passes. It was stopped, and the region split stayed
off until the planned tree replaced it (record "Top clock plan and north
strip").

Power grid (T15)
----------------

T14 dropped 3.44% on VDD at ``clkbuf_sram_4`` and 4.94% on VSS at the AXI4
port buffers, against 1.2%. T15's grid, with wider M8 and M9 meshes, M5
straps at the rail ends beside the SRAMs and M3 straps under the port pins,
read 1.08% and 0.92% on T14's layout (record "IR drop under the power
virus"). Its added M5 straps take about 80 M5 tracks. T15's global routing
needed 30 extra passes and one clock net's non-default rule dropped
(GRT-0273) before it ended without overflow, against 12 passes in T14, and
what remained late lay in the north strip at x 370 to 410 um. Its first
detailed routing stood at 84 violations after 14 passes and no longer
converged, nearly all between the M5 port pins and the added M5 straps,
which pdngen drew over the whole height of the top:

::

   violation type: Metal Spacing
     srcs: net:axi_wdata[229] net:VSS
     bbox = (386.2200, 0.2520) - (386.2560, 0.3230) on Layer M5

``flow/xfb/pdn_trim.tcl`` now trims the straps to the SRAM rows with 2 um to
spare (y 12.0 to 110.8 um) and removes 20 straps and 3,388 shapes outside.
T15's detailed routing was then started again and stopped a second time, for
memory, so T15 has no routed database.

Repair after global routing and hold (T15)
------------------------------------------

T14 skipped the repair after global routing, because a repeater over a slice
could not be legalized (DPL-0036). The legalizer now reaches 80 um across
and 60 um up or down (``XFB_DPL_MAX_DISPLACEMENT``). T15's repair inserted
301 buffers for 406 slew violations, then 395 buffers and 1,190 resizes for
setup, which its log shows going from -303.222 ps on 1,261 endpoints to
-124.888 ps on 67. The worst endpoint on T15's global-routing database read
-143.5 ps at SS, on one net from a repeater beside the register file to a
slice's feedthrough input 250 um away, at 1082.9 ps of slew. The slice's
timing view gave its input pins no slew limit, so ``repair_design`` saw no
violation there. The hook after the tree now runs ``repair_design
-max_wire_length`` with ``XFB_SIGNAL_WIRE_MAX = 120`` (um), which inserted
31 buffers in 21 nets in T18.

The stock hold repair (``repair_timing -hold -hold_margin 15``), which ran
45 minutes without converging on T10's tree, closed hold on T15's tree in
272 s in a probe with both corners, to +15.0 ps at FF:

::

   [INFO RSZ-0046] Found 4331 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.

The top therefore repairs hold after the tree and after global routing from
T18 on (``XFB_HOLD_REPAIR = 1``).

T18 to T18d: the rebuild
------------------------

T18 rebuilds the top from the committed flow, with the straps trimmed at
the floorplan, the long nets buffered and hold repaired after the tree. Its
tree ended at setup +0.05 ps and hold +9.3 ps on placement parasitics.

.. image:: xfb_t18_cts.png
   :alt: T18b after the clock tree, with the attribute pin field at the top edge over the center's SRAM columns

Global routing did not settle. The overflow lay in the north strip over the
center's SRAMs (x 367 to 410 um, y 107 to 121 um), where the attribute input
FIFOs sit under their port pins, and the trimmed straps end below it at y
110.8 um, so the congestion comes from the strip's logic. The router dropped
one clock net's rule after each of four rounds of 30 iterations and was
stopped. T18b took T18's tree with the clock nets' rules removed and the
congestion allowed, and ended with 142 tracks of overflow, at most 3 in any
gcell. Its setup repair ended at -240.4 ps (1,027 endpoints) and its hold
repair at -40.3 ps, and the stage then stopped without a database on
``[ERROR EST-0005] Run global_route before estimating parasitics for global
routing.`` after its antenna repair. The kit has no diode cell and no
antenna rule, so the top now skips antenna repair, the likely cause of the
stop, though that is not proven. T18c repeated T18b's first route and repair
exactly. T18d differs from T18c only in resistance-aware layer assignment
for the worst 10% of nets. In the platform's RC, M2 and M3 have three to
four times the resistance per um of M6 and M7 at about the same capacitance.

====================================  =====================================  ==============================
Global route, after repair_design     T18c (stock layers)                    T18d (resistance-aware)
====================================  =====================================  ==============================
Overflow, tracks (at most per gcell)  142 (3)                                139 (3)
M7 usage                              6.75%                                  10.72%
Wire length                           744,405 um                             744,732 um
Slew violations, buffers inserted     333, 474                               314, 450
Setup before setup repair             -336.3 ps, 1,471 endpoints, -103.4 ns  -183.1 ps, 959 endpoints, -46.1 ns
====================================  =====================================  ==============================

T18d's setup repair ended at -40.0 ps (4 endpoints) and its hold repair at
-2.0 ps, and the stage wrote its database. Its final report, read after the
legalization and the last incremental route, gave setup -887.4 ps at SS with
14.7 ns of TNS, on an attribute input:

::

   Fanout  Cap    Slew   Delay    Time   Description
                          400.00 1222.88 ^ input external delay
        1   1.09   14.79    2.44 1225.32 ^ attr_data[205] (in)
        1  45.32 1069.86  492.67 1717.99 ^ hold13442/Y (HB4xp67_ASAP7_75t_R)
        1  31.78  625.37  430.16 2251.46 ^ input822/Y (HB3xp67_ASAP7_75t_L)
        2   1.85   78.98  282.51 2593.61 ^ hold13443/Y (HB4xp67_ASAP7_75t_R)
                                 -887.35   slack (VIOLATED)

The hold repair put delay cells on the port's path and resized its input
buffer to a delay cell. The two cells stand 18 um apart in the north strip,
but their net reads 45.3 fF on the route's estimate, about 250 um of wire,
because the route detours round the overflowed strip. On placement
parasitics the same database reads -82.7 ps of setup.

T18d: routed and signed off
---------------------------

Detailed routing of T18d ended with no violation in 1 h 0 min 50 s on 12
threads (25.7 GB peak). T18d became the flow variant ``base`` (T14 moved to
``t14``) and was signed off as a layout run (``build/signoff/xfb``, its 20
figures recorded in ``runs/signoff.csv``) and a decks run
(``build/signoff/xfb.decks``). IR and the goals then passed in a run of
``--only ir,goals,bench`` (``build/signoff/xfb.irgoals``) once their
pending rows were removed.

===============================  ==================================================  ==============================
Check                            T18d                                                T14
===============================  ==================================================  ==============================
Setup, func, SS                  -1,131.4 ps, 659 of 15,325 endpoints, -41.3 ns      -1,061.1 ps, 3,514 endpoints, -1,697 ns
Hold, FF / TT, both modes        -24.2 ps (38) / -11.2 ps (4)                        -425.2 ps at FF, not repaired
IR drop, VDD / VSS               1.059% / 0.922%, passes (at most 1.2%)              3.44% / 4.94%
Port skew, SS                    58.8 ps on 228 of 852 port registers (at most 50)   200.1 ps on 587
Clock-pin slew, TT               74.9 ps on 2 of 5,660 pins (at most 60)             628.7 ps on 14
Slew pins over 320 ps, SS        391                                                 1,042
Capacitance pins over the limit  25 at every corner                                  17
Goals (bench figures)            pass: tri4 24, tri2 12, tri1 12, latency 22 cycles  not measured
DRC, LVS                         pass                                                pass
===============================  ==================================================  ==============================

The setup misses at SS fall into three groups, counted from the sign-off
run's endpoint slacks:

========================================  =====  ==========  ========
Endpoints at SS                           Count  Worst (ps)  Sum (ns)
========================================  =====  ==========  ========
Attribute FIFO registers (``u_attr_in``)  96     -1,131.4    -18.8
SRAM inputs (``u_stage/g_bank[*]``)       465    -286.3      -16.7
Others (``u_axi_wr/axi_wdata`` and more)  98     -305.3      -5.7
========================================  =====  ==========  ========

The attribute inputs miss through the hold repair's delay cells on detoured
nets, as above. On the worst SRAM path ``u_stage/_3161_`` (AO21x2) drives
102.4 fF with 571 ps of slew, so the routed load of these nets is well above
the global route's estimate, and the 25 capacitance misses are of this kind.

T19 to T21: the pin field and an ECO
------------------------------------

In T18b's tree the north strip's cells filled 74% to 95% of its area at
x 360 to 410 um, under 260 attribute pins two M5 tracks apart in about
29 um. T19 ran T18d's flow from the floorplan with the pins 8 tracks apart
(``XFB_ATTR_PIN_TRACKS``), so that the field spans about 104 um.

==========================================  ============================  ====================================
Figure                                      T18d (2 tracks)               T19 (8 tracks)
==========================================  ============================  ====================================
Setup after the tree, placement parasitics  +0.05 ps (T18b's tree)        -27.0 ps (24 endpoints)
First global route, overflow                139 tracks                    5 tracks, none in the north strip
Setup after setup repair                    -40.0 ps, 4 endpoints         -154.8 ps, 1,656 endpoints, -94.1 ns
Stage's final report: setup, TNS, hold      -887.4 ps, -14.7 ns, -7.4 ps  -186.6 ps, -99.7 ns, -5.9 ps
==========================================  ============================  ====================================

The wider field removes the north strip's overflow and the detour behind
T18d's worst path, but T19's core paths came out slower from the tree on.
Its worst, ``u_sched/load_offset[8]`` to ``u_sched/g_emit[0].low_q[11]``,
runs through six HB4xp67 delay cells of the hold repairs. T21 ran T19's
global-routing stage again with the hold repair on the data legs
(``XFB_HOLD_LEGS=1``). Its stock repair was stopped by hand 3 h 30 min into
the stage at -175.1 ps of setup, from -293.9 ps, with no gain over T19.
Neither T19 nor T21 was routed.

T20 was a scripted ECO on T18d's routed database (``make -f flow/flow.mk
eco-top``, removed with commit ``f5778d2``). It swapped 304 HB delay cells
with over 120 ps of output slew to BUFx4, repaired slew, setup and hold on
T18d's sign-off parasitics, and ended its session at -63.0 ps of setup and
-30.9 ps of hold after legalization. Detailed routing stopped after four
passes, at 355 violations, on DRT-0206 (checkConnectivity) for the port net
``attr_data[244]``, one pin not reached. The ECO had put back every old
net's guides after its global route, the changed nets' too, so a swapped and
legalized cell kept guides drawn for its old pin. A guard that stops before
detailed routing when a pin of a changed net lies outside its guides found
902 such pins with the old guides alone. With the changed nets on their new
guides, and on their old ones only where the new miss a pin, the fifth
attempt passed the guard, but its global route read -967.8 ps of setup at
SS, because the attribute inputs still detour round the north strip. Its
detailed routing was stopped by hand after 30,042 violations in the first
pass, so T20 has no routed database.

T22: flavour swaps on T18d
--------------------------

T22 is T18d's routed database with threshold-voltage swaps alone (``make -f
flow/flow.mk eco-vt-top``, ``flow/scripts/eco_close.tcl`` with
``ECO_VT_ONLY=1``, removed with commit ``f5778d2``). Every cell keeps its
place, outline and pin shapes, so no wire changes. The session read T18d's
sign-off parasitics again after each pass, with the slice's P11 views, and
took faster flavours along the setup misses at SS where hold keeps 15 ps,
faster drivers on slew misses, and slower flavours along the hold misses at
FF where setup keeps 40 ps.

===================================  ======================  ====================  =====================
Step (ECO session)                   Setup WNS / TNS at SS   Hold WNS / TNS at FF  Slew / cap pins at SS
===================================  ======================  ====================  =====================
T18d as read                         -1,152.5 ps / -43.7 ns  -24.2 ps / -279 ps    391 / 25
setup swaps, 2 passes (1,112 cells)  -569.5 ps / -12.7 ns    -24.2 ps              364 / 25
slew swaps, 1 pass (96 cells)        -569.5 ps / -12.7 ns    -24.2 ps              303 / 25
hold swaps, 2 passes (88 cells)      -569.5 ps / -12.7 ns    -11.8 ps / -40 ps     303 / 25
===================================  ======================  ====================  =====================

In all 1,296 cells changed flavour. T22 became the flow variant ``base``
(T18d moved to ``t18d``), its GDS was merged again with the slice's (P11),
and ``signoff`` ran on it as a recorded layout run (``build/signoff/xfb``)
and a decks run (``build/signoff/xfb.decks``), both with P11's views:

================================  =================================================  ================================
Check                             T22                                                T18d
================================  =================================================  ================================
Setup, func, SS                   -548.3 ps, 259 of 15,325 endpoints, -11.97 ns      -1,131.4 ps, 659 endpoints, -41.3 ns
Setup, func, TT / FF              -248.8 ps (4) / -86.6 ps (2)                       -495.9 ps (30) / -207.4 ps (4)
Hold, FF, both modes              -11.8 ps, 8 endpoints, -40.3 ps in all             -24.2 ps (38)
Port skew, SS                     58.8 ps on 228 of 852 port registers               the same
Clock-pin slew, TT                74.9 ps on 2 of 5,660 pins                         the same
Slew pins over 320 ps, SS/TT/FF   305 / 126 / 87                                     391 / 154 / 93
Capacitance pins, SS/TT/FF        25 / 25 / 26                                       25 at every corner
Bench, gatesim, equiv, IR, power  pass (24 of 24 gate-level runs, 178.73 mW)         pass
DRC, LVS                          pass (DRC 4,082 s on 206 of 1,027 windows)         pass
SLVT share (``make check-slvt``)  17.29% of 36,102 logic cells                       15.7%
================================  =================================================  ================================

The worst setup path is still ``attr_data[205]`` to
``u_attr_in/g_fifo[1].data_q[205]``, through the hold repair's delay cells
on the detoured net, now in SL. Flavour swaps cannot shorten that wire, and
the capacitance misses (up to 141.2 fF on ``place10602``) need larger
drivers and so new routing. The hold misses are scan links between merge
registers with no cell between them (``u_merge/merge_data[42]`` to
``merge_data[62]/SI``), which a flavour swap cannot slow. The slice's full
run was repeated and recorded in the same session (``build/signoff/xfb_slice``,
P11, SIGNOFF OPEN on slack, clocks and electrical), and the top's levels
check (``build/signoff/xfb.levels``) read it as OPEN on its listed misses.

T22 is the top's layout of record, with T18d's placement, routing and
picture (``xfb_t18d_route.png``). T18d is kept as the variant ``t18d`` and
T14 as ``t14``. T15, T19, T20 and T21 have no routed database. The north
strip's crowding under the attribute pins was taken up by the planned clock
tree and pin field of T23 (record "Top clock plan and north strip"), and
the top has not been signed off again on the slice's next views.
