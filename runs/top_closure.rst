Top closure (T15)
=================

T15 takes the top from the floorplan to GDS again, with a new clock tree
setup, a reworked power grid and repair after global routing. The RTL, the
synthesized netlist and the slice's views (P11) are those of T14.

Clock tree
----------

T14's clock pins arrived between 782 and 1,552 ps at SS on the routed
layout, though the tree builder's own estimate after the tree spread them
over about 210 ps at FF. The difference lay in a few long clock nets. Read
from the guides and the sign-off parasitics of T14:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Routed length
     - At the far pin (FF)
   * - ``clknet_3_3__leaf_clk_regs``
     - a tap at x 296 um, 15 leaves at x 345 to 396 um
     - 380 um, 258 um of it on M5
     - 400 ps of wire delay
   * - ``clknet_leaf_0_clk``
     - one macro-tree leaf, three clock gates
     - 350 um
     - 602 ps slew, 200 ps of wire delay
   * - ``clknet_1_0__leaf_u_stage/hold_clk``
     - a gated branch over both sides of an SRAM column
     - not read
     - 825 ps slew, 274 ps of wire delay

Two causes showed. The H-tree's taps, pushed out of the SRAM columns, drove
leaves up to 100 um away, and the macro tree grouped clock gates within
270 um (the builder's own diameter). Both made nets that cross an SRAM
column, where M4 is blocked and only M6 runs across, and the router
detoured them: in probe T15a the net from ``clkbuf_1_0__f_u_stage/bypass_clk``
at x 433 um to its load at x 397 um, level with it, had a guide of 382 um.

The fix is in the tree builder's settings and one step after it:

* Leaf clusters and macro-tree groups are held to 20 um
  (``-sink_clustering_max_diameter``, ``-macro_clustering_max_diameter``), so
  that a leaf net stays inside one pin channel.
* The tree's segments get a buffer every 60 um (``-distance_between_buffers``).
* After the tree, ``repair_clock_nets -max_wire_length 60`` buffers every
  longer clock net (21 nets, 31 buffers in T15).

Probes from T14's placement, to global routing without repair, read at SS
on the global routes:

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Setup WNS
     - Setup TNS
     - Clock pins, 5% to 95%
   * - T14
     - stock settings
     - -1,253.5 ps
     - -2,048 ns
     - 782 to 1,552 ps (routed, all)
   * - T15a
     - macro groups 20 um, buffers every 60 um, long clock nets buffered
     - -644.3 ps
     - -990 ns
     - not read
   * - T15c
     - as T15a, and leaf clusters 20 um
     - -698.6 ps
     - -410 ns
     - 761 to 1,147 ps
   * - T16a
     - as T15c, and a buffer for each region between the SRAM columns
     - -458.9 ps
     - -224 ns
     - 807 to 1,094 ps

T15 takes the settings of T15c. In T15c all gated branches still came out
110 to 130 ps later on the global routes than in the builder's estimate,
and the 768 registers of ``u_attr_in`` 325 ps later, because their clock
gates hang on the macro tree, which spans the die from slice to slice. T16a
splits the clock before the tree into one buffer for each pin channel,
strip and stretch of the north and south strips between the SRAM columns,
and the builder then grows each region's tree inside it
(``XFB_CLOCK_REGIONS`` in ``flow/scripts/pre_cts.tcl``). That cut the spread
by a quarter, but clock gates whose registers lie on both sides of a column
still cross it (``u_stage`` hold and bypass, ``u_merge``, ``u_axi_wr`` skid
and output). Probe T16b, on T15's placement, also cloned such gates for each region
(48 copies, most of them for a few registers of the register file) and
clocked the SRAMs from their region's buffer. Its repair after the tree took
21 minutes and ended at -60.3 ps (T15: +0.05 ps), and its global routing
still overflowed in 49 to 76 gcells, in the same north strip as T15, after
four rounds of 30 passes, each of which dropped one more clock net's
non-default rule. It was stopped there. The script now clones a gate only
for another strip between SRAM columns, and only for eight registers or
more. That rule has not been run. The region split stays off in the flow
(``XFB_CLOCK_REGIONS``).

T15 itself, on its own placement and after repair at global routing, read
its clock pins between 766 and 884 ps (5% to 95%, SS, on the global
routes), 904 ps at the latest, with no clock-pin slew above 96 ps at SS.

Power grid
----------

T14 dropped 3.44% on VDD, at the clock buffer ``clkbuf_sram_4`` in the east
channel, and 4.94% on VSS, at the AXI4 port buffers on the south edge,
against 1.2%. Sign-off's IR check, run on T14's routed layout with the grid
rebuilt (the new straps overlap signal wires there, which is valid for IR
only), named three separate resistances:

* The M8 and M9 meshes, 1.6 um wide on a 9 um pitch, spread the bumps'
  current too thinly. The slices' pins already read 8.9 to 9.7 mV on VDD.
* The outer VSS rails lose their M2 to M5 vias under the M5 port pins on
  the south and north edges (PDN-0195), so the AXI4 port buffers at
  x 373 to 411 um drew their current along 38 um of M1 and M2 rail.
* The rails stop 1 um from each SRAM, up to a strap pitch from the last M5
  strap, and clock buffers gather at those ends. On the rail at y 76.14 um
  the drop rose from 8.7 mV at the last strap to 24.0 mV 8 um further on.

``flow/xfb/pdn.tcl`` now draws M8 and M9 at 1.8 um on a 5.6 um pitch, adds
pairs of M5 straps just inside the rail ends beside the SRAMs (ten pairs),
and ties the outer VSS rails under the port pins to the inner ones with M3
straps. The bump feed points follow the moved M9 straps
(``scripts/bump_sources.py``; the bump plan is unchanged).

.. list-table::
   :header-rows: 1

   * - Grid on T14's layout
     - VDD
     - VSS
   * - as in T14
     - 3.44%, 24.0 mV at ``clkbuf_sram_4``
     - 4.94%, 34.6 mV at ``output1130``
   * - M8 and M9 only
     - 3.15%
     - 4.52%
   * - and one M5 pair at each far rail end, one M3 strap a gap
     - 1.45%
     - 1.16%
   * - and a second pair on the SRAMs' back sides
     - 1.08%
     - 1.14%
   * - and two M3 straps a gap (T15)
     - 1.08%, 7.55 mV at ``clkbuf_sram_4``
     - 0.92%, 6.42 mV at ``output1134``

The added M5 straps take about 80 M5 tracks, 32 of them in the 12 um strip
between the SRAM pairs. T15's global routing needed 30 extra passes and one
clock net's non-default rule dropped (GRT-0273) before it ended without
overflow, against 12 passes in T14. What remained late lay in the north
strip at x 370 to 410 um.

Repair after global routing
---------------------------

T14 skipped it, because a repeater over a slice could not be legalized
(DPL-0036). The legalizer now reaches 80 um across and 60 um up or down
(``XFB_DPL_MAX_DISPLACEMENT``), and the largest move in T15 was 53.4 um.
Repair of T15 at global routing inserted 301 buffers for 406 slew
violations and then 395 buffers and 1,190 resizes for setup:

::

   Iter | Removed | Resized | Inserted | Cloned | ... |    WNS   |  StTNS  |  EnTNS  | Viol
     0* |       0 |       0 |        0 |      0 | ... | -303.222 | -7446.3 | -68125.3 | 1261
  final |     108 |    1190 |      395 |     16 | ... | -124.888 | -2110.4 |  -1972.1 |   67

The worst endpoint left was the slice feedthrough input
``u_slice1/ft_near_cfg_data[4]``.

Long nets to the slices
-----------------------

The worst endpoint after that repair read -143.5 ps at SS on T15's
global-routing database. Its path ends on one net from a repeater beside
the register file to a slice's feedthrough input, 250 um away, on a single
buffer:

::

   Fanout  Cap   Slew   Delay    Time   Description
        1  67.7   48.2   42.2  1162.7 ^ place10166/Y (BUFx5_ASAP7_75t_L)
               1082.9  362.2  1524.9 ^ u_slice1/ft_near_cfg_data[5] (xfb_slice)
                                -143.5   slack (VIOLATED)

The slice's timing view gives its input pins no slew limit, so
``repair_design`` saw no violation on such a net, and the setup repair did
not split it either. The hook after the tree now runs ``repair_design
-max_wire_length`` with ``XFB_SIGNAL_WIRE_MAX = 120`` (um) before the timing
repair. In T18 it inserted 31 buffers in 21 nets.

Detailed routing
----------------

The first detailed routing of T15 stood at 84 violations after 14 passes
(1 h 15 min on 8 threads) and was no longer converging. Nearly all of them
lay in the AXI4 pin field on the south edge and the attribute pin field on
the north edge, between M5 port pins and the added M5 straps, which pdngen
drew over the whole height of the top:

::

   violation type: Metal Spacing
     srcs: net:axi_wdata[229] net:VSS
     bbox = (386.2200, 0.2520) - (386.2560, 0.3230) on Layer M5

   31 south M5 spacing, 13 south end-of-line keep-out, 12 north M5 spacing,
   15 north shorts, 11 north end-of-line keep-out

The straps serve only the rail ends beside the SRAMs. A hook after the grid
(``flow/xfb/pdn_trim.tcl``) now trims them to the SRAM rows with 2 um to
spare (y 12.0 to 110.8 um) and removes their vias and via pads outside,
20 straps and 3,388 shapes. The routing was stopped, the same script was
run on T15's global-routing database, and detailed routing started again
from it. A rebuild from the committed files trims the straps at the
floorplan instead, so its global routing also gets the freed M5 tracks of
the north strip.

Hold
----

T15 repairs setup only, as T14 did. A probe on T15's clock-tree database,
with placement parasitics and both corners, then ran the stock hold repair
(``repair_timing -hold -hold_margin 15``):

::

   hold_probe: before   fast setup    209.9 tns        0.0  hold   -128.9 tns  -129458.3
   [INFO RSZ-0046] Found 4331 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   hold_probe: repair took 272 s
   hold_probe: after    fast setup    210.1 tns        0.0  hold     15.0 tns        0.0
   hold_probe: after    slow setup      0.0 tns        0.0  hold     37.0 tns        0.0

On T10's tree the same repair ran 45 minutes without converging. The top
therefore repairs hold again after the tree and after global routing
(``XFB_HOLD_REPAIR = 1``) from the next run on. T15 itself is routed without
it.

T18
---

T18 rebuilds the top from the committed flow: the grid's straps trimmed at
the floorplan, the long nets buffered and hold repaired after the tree.
After the tree the repair ended at setup +0.05 ps and hold +9.3 ps on
placement parasitics (51 hold buffers for 4,326 endpoints, 8 minutes).

.. image:: xfb_t18_cts.png
   :alt: T18b after the clock tree, with the attribute pin field at the top edge over the center's SRAM columns

The picture of T18b's tree database above is written by
``flow/scripts/save_layout.tcl``.

Global routing did not settle. The overflow lay in the north strip over
the center's SRAMs (x 367 to 410 um, y 107 to 121 um), where the attribute
input FIFOs sit under their port pins and the broadcast data leaves for the
slices, and in one gcell column at x 373 um over the SRAMs. The trimmed
straps end at y 110.8 um, so that strip's congestion comes from its logic
and not from the grid. The router took four rounds of 30 iterations,
dropping one clock net's double-spacing rule after each
(``clknet_0_u_axi_wr/aw_out_clk``, ``delaynet_66_clk``,
``clknet_0_u_attr_in/bcast_clk``, ``delaynet_67_clk``). The first round
went from 671 overflowed gcells at iteration 5 to 109 at iteration 25, and
the fourth read 264, 139, 78, 67 and 125 at iterations 5 to 25.

It was stopped early in its fifth round. The flow variant ``t18b`` took T18's
tree with the clock nets' rules removed (138 nets, ``XFB_CLOCK_NDR = 0``)
and ``-allow_congestion``. It ended one round of 30 iterations in 18
minutes with 142 tracks of overflow in all, and at most 3 in any one gcell:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              624847        218630           34.99%             2 /  0 / 50
   M4              615558        217872           35.39%             3 /  0 / 49
   M6              664828        227493           34.22%             3 /  0 / 35
   Total          4059132       1132447           27.90%            11 /  0 / 142

The repair after it inserted 474 buffers for 333 slew violations in 16
minutes. The stock script's incremental route after that repair takes the
router's defaults again, 50 iterations and an error on overflow, and was
stopped after 32 minutes. A wrapper in the hook before global routing now
gives every global route ``-allow_congestion`` and each incremental one 5
iterations (``XFB_GRT_ALLOW_CONGESTION = 1``), and T18b's global routing
was run again from the tree. Its first route repeated the 142 tracks of
overflow exactly, the repair again inserted 474 buffers (15 minutes), and
the incremental route after it took 144 s.

The setup repair at global routing then ended well short of T15's:

::

   Iter | Removed | Resized | Inserted | Cloned | ... |    WNS   |  StTNS   |  EnTNS   | Viol
  final |      25 |     845 |      113 |      9 | ... | -240.373 | -11682.1 | -38884.0 | 1027

   T15, for comparison:
  final |     108 |    1190 |      395 |     16 | ... | -124.888 |  -2110.4 |  -1972.1 |   67

The worst endpoint stayed at ``u_slice1/ft_near_cfg_data[13]`` from the
first iteration to the last. After the tree, on placement parasitics, the
same path met by 2.8 ps, through the two repeaters that the long-net
buffering put on its 220 um run across the center, with the slice's clock
pin at 338 ps and the register file's flop at 810 ps of clock latency.
Which part of the loss the overflowed north strip causes, and which the
clock nets without their rules, is not yet separated: the paths at global
routing have not been read. A later clock at the slices would not help.
After the tree their clock pins arrived at 360 to 414 ps and the top's
registers at 660 to 810 ps, and the worst path from a slice to the top
(``u_slice1/ft_near_stat_seq`` to ``u_sched/cur_end[2]``) met by only 5.0 ps,
so both directions across the slice boundary are tight.

The hold repair that followed ran 1,970 iterations and ended at -40.3 ps
with 1.04 ns of hold TNS left (from -95.8 ps and 28.5 ns), at
``u_stage/g_bank[7]`` ``wd_in[129]``. The whole setup and hold repair took
5,408 s, against 634 s for T15's setup repair alone. The stage then stopped
after its antenna repair, which found nothing, and wrote no database:

::

   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
   [INFO ANT-0002] Found 0 net violations.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   Elapsed time: 2:12:04[h:]min:sec. ... Peak memory: 3005500KB.

Why the router's routes were gone by then is not known. The incremental
routes before it also ended with overflow, and the estimate after the
first of them had worked. The kit has no diode cell and no antenna rule,
so the top now skips antenna repair (``SKIP_ANTENNA_REPAIR = 1``), and
every incremental route writes ``5_1_grt_incremental.odb`` as a
checkpoint. Neither change has been run yet.

Paths at global routing (T18c, T18d)
------------------------------------

A probe session read T18b's tree (``4_cts.odb`` of ``t18b``), took the clock
nets' rules off with the stage's own hook, ran the same global route (30
iterations, overflow allowed, 3 threads) and read the paths on its estimate
before any repair. Setup at SS was -583.9 ps, with 272.7 ns of TNS, and the
slices' clock pins arrived at 457.8 to 528.9 ps, about 100 ps later than on
placement parasitics. Its worst path leaves a slice output through one
repeater, ``u_sched/place11092``, whose net runs 160 um west across the
center's SRAM columns at y 81 um:

::

   Fanout  Cap   Slew   Delay    Time   Description
        1  83.8   37.6   36.1  1076.6 v u_sched/place11092/Y (BUFx4f_ASAP7_75t_SL)
               1366.4  457.4  1534.0 v u_sched/_10330_/A (INVx1_ASAP7_75t_SL)
                                -583.9   slack (VIOLATED)

Its route guides (``write_guides`` of the probe) hold 149 um on M5 and 150
um on M7, both vertical, 90 um on M4 and 78 um on M2 but only 60 um on M6,
the one horizontal layer that crosses an SRAM: the router took it round
the SRAM columns. The net into ``u_slice1/ft_near_cfg_data[13]``
(``net11614``, 108 um from its repeater ``wire11645`` to the slice pin) lies
mostly on M2 (81 um) and M3 (54 um). In the platform's RC the resistance
per um of M2 (0.0462) and M3 (0.0363) is three to four times that of M6
(0.0119) and M7 (0.0125), and the capacitance per um is about the same, so
a long net on the lower layers is slow. T18b's route used 6.75% of M7's
resources.

T18c repeated T18b's stage from the same tree with the two changes of the
last section and with a fallback in the hook: if the stage's last
estimate finds no global routes (EST-0005), all nets are routed again and
the estimate is repeated. Its first route and its repair repeated T18b's
figures exactly (142 tracks of overflow, -336.3 ps before setup repair),
as a run at a fixed thread count should.

T18d differs from T18c only in the router's settings: resistance-aware
layer assignment (``ENABLE_RESISTANCE_AWARE = 1``) for the worst 10% of
nets (``-critical_nets_percentage 10``). Both runs started at 11:32 and
11:54 from T18b's tree, side by side, at 4 threads each.

.. list-table::
   :header-rows: 1

   * - Global route, after repair_design
     - T18c (stock layers)
     - T18d (resistance-aware)
   * - Overflow, tracks (at most per gcell)
     - 142 (3)
     - 139 (3)
   * - M7 usage
     - 6.75%
     - 10.72%
   * - Wire length
     - 744,405 um
     - 744,732 um
   * - Slew violations, buffers inserted
     - 333, 474
     - 314, 450
   * - Setup before setup repair: WNS, violating endpoints, endpoint TNS
     - -336.3 ps, 1,471, -103.4 ns
     - -183.1 ps, 959, -46.1 ns

T18d's repair at global routing then ran as T18b's did, in 5,105 s
against 5,408:

::

   setup  Iter | Removed | Resized | Inserted | Cloned | Pin |    WNS   |  StTNS   |  EnTNS   | Viol
             0*|       0 |       0 |        0 |      0 |   0 | -183.054 |  -7955.2 | -46148.0 |  959
         final |       8 |     540 |       48 |      5 |  10 |  -40.007 |  -1525.5 |    -85.8 |    4
   hold   Iter | Resized | Buffers |    WNS   |   TNS
             0 |       0 |       0 |  -96.481 | -4278.562
         final |      23 |       4 |   -2.029 |    -2.029

against T18b's -240.4 ps of setup with 1,027 endpoints and -40.3 ps of
hold. The stage ended without EST-0005 and wrote ``5_1_grt.odb``; the
fallback of the hook was not needed, so the antenna repair is the likely
cause of T18b's stop, but this is not proven.

The stage's own final report, read after the legalization and the last
incremental route, gives a different picture: setup -887.4 ps at SS with
14.7 ns of TNS, hold -7.4 ps, and 198 pins over the 320 ps slew limit. The
worst path is an attribute input into its FIFO:

::

   Fanout  Cap    Slew   Delay    Time   Description
                          400.00 1222.88 ^ input external delay
        1   1.09   14.79    2.44 1225.32 ^ attr_data[205] (in)
        1  45.32 1069.86  492.67 1717.99 ^ hold13442/Y (HB4xp67_ASAP7_75t_R)
                1099.80  103.30 1821.29 ^ input822/A (HB3xp67_ASAP7_75t_L)
        1  31.78  625.37  430.16 2251.46 ^ input822/Y (HB3xp67_ASAP7_75t_L)
        2   1.85   78.98  282.51 2593.61 ^ hold13443/Y (HB4xp67_ASAP7_75t_R)
                                 -887.35   slack (VIOLATED)

The hold repair put delay cells on the port's path and resized its input
buffer to a delay cell (``input822``, HB3xp67). The two cells stand 18 um
apart in the north strip, at (382.1, 119.1) and (366.8, 115.8) um, but
their net reads 45.3 fF on the route's estimate, about 250 um of wire: the
route detours round the overflowed strip. On placement parasitics the
same database reads -82.7 ps of setup and 1.86 ns of TNS. Detailed
routing follows the global route's guides, so the detour is expected to
stay.

Detailed routing and sign-off of T18d
-------------------------------------

Detailed routing of T18d (12 threads) ended with no violation in 1 h 0 min
50 s (25.7 GB peak), against 1 h 53 min for T14 on 8 threads; the fill, the
final report and the GDS followed. The flow's final report read setup
-1,118.3 ps at SS on the same attribute path, with 40.1 ns of TNS. T18d
then became the flow variant ``base`` (T14 moved to ``t14``) and was
signed off; the layout checks ran as one run (``build/signoff/xfb``) and
the decks as another (``build/signoff/xfb.decks``), side by side. The
decks run was given ``--record`` too and ended with "ERROR record: the
checks that ran gave no figure", since DRC and LVS give none; the layout
run wrote its 20 figures to ``runs/signoff.csv``. That run reported IR and
the goals as FAIL only because their pending rows no longer had a miss
("nothing fails under the pending row: remove the row"); with the rows
removed, a run of ``--only ir,goals,bench`` (``build/signoff/xfb.irgoals``)
passed all three.


.. list-table::
   :header-rows: 1

   * - Check (run T18d)
     - T18d
     - T14
   * - Setup, func, SS
     - -1,131.4 ps, 659 of 15,325 endpoints, -41.3 ns
     - -1,061.1 ps, 3,514 endpoints, -1,697 ns
   * - Setup, func, TT / FF
     - -495.9 ps (30) / -207.4 ps (4)
     - not in the record
   * - Hold, FF / TT, both modes
     - -24.2 ps (38) / -11.2 ps (4)
     - -425.2 ps at FF, not repaired
   * - IR drop, VDD / VSS
     - 1.059% / 0.922%, passes (at most 1.2%)
     - 3.44% / 4.94%
   * - Port skew, SS
     - 58.8 ps on 228 of 852 port registers (at most 50)
     - 200.1 ps on 587
   * - Clock-pin slew, TT
     - 74.9 ps on 2 of 5,660 pins (at most 60)
     - 628.7 ps on 14
   * - Slew pins over 320 ps, SS / TT / FF
     - 391 / 154 / 93
     - 1,042 at SS
   * - Capacitance pins over the limit
     - 25 at every corner
     - 17
   * - Goals (bench figures)
     - pass: tri4 24, tri2 12, tri1 12, latency 22 cycles
     - not measured
   * - W output gate (``u_axi_wr/u_out_cg``), setup at SS
     - +2.6 ps
     - -51.9 ps after the tree
   * - LVS (GDS traced to the cells' pins)
     - pass
     - pass
   * - DRC
     - pass (3,069 s)
     - pass

The setup misses at SS fall into three groups, counted from the sign-off
run's endpoint slacks:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
     - Sum (ns)
   * - Attribute FIFO registers (``u_attr_in``)
     - 96
     - -1,131.4
     - -18.8
   * - SRAM inputs (``u_stage/g_bank[*]``), from ``u_axi_wr/order_head`` (400) and ``fetch_valid`` (61)
     - 465
     - -286.3
     - -16.7
   * - Others (``u_axi_wr/axi_wdata`` 46, ``skid_data`` 19, ``addr_q`` 13 and 20 more)
     - 98
     - -305.3
     - -5.7

The attribute inputs miss through the hold repair's delay cells on
detoured nets, as above. A probe session on the routed database
(``6_final.odb`` with its SPEF, SS only, the func SDC) read the worst SRAM
path: ``u_stage/_3161_`` (AO21x2) drives 102.4 fF with 571 ps of slew, and
the BUFx10 after it then takes 286 ps. Repair at global routing had
closed these paths to -40.0 ps on the route's estimate, so their routed
load is well above that estimate; the 25 pins over their capacitance limit
are of this kind. No repair has run on the routed database. The worst hold
misses are slice outputs into the merge (``u_slice1/out_data[191]`` to
``u_merge/merge_data[191]``).

T19: the attribute pins spread out
----------------------------------

The overflow of T18c and T18d lies under the attribute pin field: in T18b's
tree the north strip's cells filled 74% to 95% of its area at x 360 to 410
um (mostly ``u_attr_in``), while x 410 to 500 um held 0% to 10%. The pins
sat two M5 tracks apart, 260 of them (256 data bits and 4 controls) in about 29 um. ``flow/xfb/pins.tcl``
now reads ``XFB_ATTR_PIN_TRACKS`` (default 2), and T19 ran T18d's flow
from the floorplan with 8 tracks, so that the field spans about 104 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - T18d (2 tracks)
     - T19 (8 tracks)
   * - Setup after the tree, placement parasitics
     - +0.05 ps (T18b's tree)
     - -27.0 ps (24 endpoints)
   * - First global route, overflow
     - 139 tracks, 11 gcells over in M2 to M7
     - 5 tracks, 3 in the south AXI4 field, none in the north strip
   * - Setup before setup repair at global routing
     - -183.1 ps, 959 endpoints, -46.1 ns
     - -264.5 ps, 1,827 endpoints, -138.2 ns
   * - Setup after setup repair
     - -40.0 ps, 4 endpoints
     - -154.8 ps, 1,656 endpoints, -94.1 ns
   * - Hold after hold repair
     - -2.0 ps
     - -6.0 ps
   * - Stage's final report: setup, TNS, hold
     - -887.4 ps, -14.7 ns, -7.4 ps
     - -186.6 ps, -99.7 ns, -5.9 ps

The wider field removes the north strip's overflow and the detour behind
T18d's worst path, but its placement and tree differ from T18b's, and its
core paths came out slower from the tree onwards: the worst after repair
is a scheduler path (``u_sched/load_offset[8]``), not an attribute input.
Which change made them slower is not known; the pin field moves the
attribute FIFOs, which the placer otherwise packs under the pins. T19 is
not routed.

T19's slower core paths, read from its stage's final report (-186.7 ps at
SS, 99.7 ns in all): the worst, ``u_sched/load_offset[8]`` to
``u_sched/g_emit[0].low_q[11]``, runs through six HB4xp67 delay cells of
the hold repairs, one of them (``hold17340``) driving 29.9 fF with 699 ps of
slew in 374 ps, the others 88 to 138 ps each. As in the slice before P13,
the stock hold repair had put delay on a net that a setup-critical path
shares, so T19's pin field is to be tried again with the hold repair on
the data legs (``XFB_HOLD_LEGS``) at the top.

T20: ECO on T18d's routed database
----------------------------------

T20 is a scripted ECO on T18d (``make -f flow/flow.mk eco-top``,
``flow/scripts/eco_top.tcl``, flow variant ``eco``). It reads T18d's
``6_final.odb`` with the parasitics of T18d's sign-off run, one SPEF for
each corner, under a placement estimate for every net that it changes. The
procedures for parasitics, legalization and routing are the slice ECO's,
now shared in ``flow/scripts/eco_route.tcl``. Its steps and the session's
own figures (first attempt, 4 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS (ps)
     - Hold FF (ps)
   * - T18d as read (sign-off read -1,131.4 and -24.2)
     - -1,152.5 (43,669 in all)
     - -24.2
   * - 304 HB delay cells with over 120 ps of output slew at SS swapped to
       BUFx4 (HB4xp67 gave 81 ps into 1.7 fF and 767 ps into 39 fF)
     - -305.3
     - -57.5
   * - ``repair_design`` with the HB cells barred (slew violators at SS
       from 391 to 113, capacitance from 25 to 1)
     - -286.3
     - -68.4
   * - ``repair_timing -setup`` (margin 10 ps)
     - -87.1 (868 in all)
     - -68.4
   * - hold on the pins with setup room (``hold_legs.tcl``), then
       ``repair_timing -hold``
     - -87.0
     - +15.0
   * - 1,143 new or resized cells legalized, others locked
     - -63.0
     - -30.9

The swap needed a new placement estimate with the sign-off parasitics read
over it: after ``swapMaster`` (or ``replace_cell``), ``repair_design``
stopped with EST-0104 (inconsistent parasitics state), also once each
touched net had been estimated again; a probe on the slice showed the full
estimate to serve.

The global route for the changed nets read the worst setup at -967.8 ps,
``attr_data[153]`` through the swapped cells, whose nets the fresh route of
the whole die sends further round the north strip (22,389 fF on the route
for the 2,171 changed nets against 15,387 fF placed). Detailed routing
follows the old guides that the ECO keeps for every old net, so that figure
is not the routed one.

Detailed routing of the first attempt (4 threads, 23 to 25 GB) went from
28,023 violations after the first pass to 2,793, 1,889 and 355, and then
stopped in its post-processing with DRT-0206 (checkConnectivity error) on
the port net ``attr_data[244]``, one pin not reached, after 1 h 14 min. It
wrote no database. A second attempt on 5 threads repeated the first
exactly (28,023, 2,793 and 1,889 violations after its first three passes,
the router's result not depending on its thread count), and was stopped in
its fourth pass, before the same point.

The cause read from the ECO's routing step: it puts back every old net's
guides after its global route, the changed nets' too, so a net whose cell
was swapped to another master and then legalized keeps guides drawn for the
cell's old pin. The slice ECO's P12d and P12e each left one net open in the
same way. ``eco_route.tcl`` now keeps a changed net's new guides beside its
old ones, and stops before detailed routing if a pin of a changed net lies
outside its guides. The edit phase run again with both
(``ECO_STOP_BEFORE_ROUTE=1``, log ``5_4_eco_edit``) found every pin of the
2,171 changed nets inside its guides and wrote ``5_4_eco_groute.odb``.
With the old guides alone (``ECO_GUIDES_OLD_ONLY=1``, flow variant
``eco_old``) the same edit phase stopped on the guard: 902 pins of changed
nets outside their guides, for example ``output989/A`` on ``net988`` and
``input715/Y`` on ``net714``. That confirms the cause, and shows the guard
failing once (the guard's box test was then moved into a procedure, ``eco_in_boxes``, and checked on its own). Neither version has been routed, so T20 has no routed
database and no sign-off run, and T18d stays the top's layout.

T20's third to fifth attempts
-----------------------------

The ECO's detailed routing now runs on its own from the edit phase's
database (``make -f flow/flow.mk eco-top-route``, ``flow/scripts/eco_detail.tcl``),
and ``make -f flow/flow.mk eco-top`` runs the edit phase and then that step.

* Third attempt (5 threads, from the ``5_4_eco_groute.odb`` of the second,
  old and new guides on each changed net): 28,179, 2,314 and 1,342
  violations after three passes, 149 at the end of the fourth, then
  DRT-0206 (checkConnectivity) on the port net ``attr_data[8]``, whose
  route held a group of wires joined to neither pin, after 1 h 2 min of
  routing (log kept as ``5_4_eco_route.t20c.log``). The old guides of a
  changed net can form an island apart from its new ones, and detailed
  routing routes the island too.
* Fourth attempt, with the changed nets on their new guides alone: the
  guard before detailed routing stopped it, 16 minutes in, with 3 pins of
  ``u_stage/g_channel[1].u_read_or/_390_`` (A2, B1 and C, three nets)
  outside their new guides.
* Fifth attempt: a changed net routes on its new guides, and keeps its old
  ones beside them only where the new miss a pin (3 nets). The guard found
  every pin of the 2,171 changed nets inside its guides. The route's
  estimate for the changed nets was again -967.8 ps of setup at SS, 50.2 ns
  in all, against -1,131.4 ps and 41.3 ns at T18d's sign-off: with the
  changed nets on the fresh global route, the attribute inputs detour round
  the north strip as before, and the total is worse than T18d's. Detailed
  routing (5 threads) read 30,042 violations after its first pass and was
  stopped by hand in its second, so that the slice's routing, which shared
  the cores, could end within the session.

T20 has no routed database. The cause of its attribute-input misses, the
crowding of the north strip under the attribute pins, is not one an ECO
reaches; T21 below takes T19's wider pin field.

T21: T19's pin field with the hold repair on the data legs
---------------------------------------------------------

T21 is T19's database up to the tree (``4_cts.odb``, attribute pins 8
tracks apart) with the global-routing stage run again with
``XFB_HOLD_LEGS=1`` (``make -f flow/flow.mk step-top STEP=do-5_1_grt
FLOW_VARIANT=t21``, 2 threads), the slice's P13 setting. Read from its log:

* 302 delay cells with under 60 ps of setup slack taken out before the
  first global route;
* the first global route: 16 overflowed tracks (2 in M2, 13 in M5, 1 in M6),
  against T19's 5, in 21 min;
* the hold repair on the data legs: 806, 260, 99 and 48 delay cells in
  four rounds (974 endpoints under the 15 ps margin at first, 152 at the
  end, 102 of them without a pin with setup room);
* the stock repair after it was stopped by hand, so that the session
  could land, 3 h 30 min into the stage, at -175.1 ps of setup and -80.4 ns in all
  by endpoint, from -293.9 ps and -120.3 ns when it began (1,626 violating
  endpoints at its start; T19 after its setup repair: -154.8 ps, -94.1 ns),
  its worst endpoints at the SRAM write data
  (``u_stage/g_bank[2].u_sram/u_ram/wd_in[67]``).

T21 wrote no database. Its repair is slower than T19's, and its setup at
this point no better, so the pin field with this hold repair has not shown
a gain at global route.

T22: flavour swaps on T18d
--------------------------

T22 is T18d's routed database with threshold-voltage swaps alone (``make
-f flow/flow.mk eco-vt-top``, ``flow/scripts/eco_close.tcl`` with
``ECO_VT_ONLY=1``, flow variant ``vt``, 4 threads). Since every cell keeps
its place, outline and pin shapes, no wire changes and the variant needs
only the final report and a new GDS. The swaps follow the slice's closure
ECO (P14): faster flavours along the setup misses at SS where hold keeps
15 ps, faster drivers on slew misses, slower flavours along the hold misses
at FF where setup keeps 40 ps. The session reads T18d's sign-off
parasitics, again after each pass, with the slice's P11 views. It ran
with the script as it stood before its setup and hold loops were folded
into one procedure (commit c2e82db); the folded script repeated P14's 210
changes exactly on the slice, and was not run again on the top.

.. list-table::
   :header-rows: 1

   * - Step (ECO session)
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at FF
     - Slew / capacitance pins at SS
   * - T18d as read
     - -1,152.5 ps / -43.7 ns
     - -24.2 ps / -279 ps
     - 391 / 25
   * - setup swaps, 2 passes (1,112 cells; the third found none)
     - -569.5 ps / -12.7 ns
     - -24.2 ps
     - 364 / 25
   * - slew swaps, 1 pass (96 cells)
     - -569.5 ps / -12.7 ns
     - -24.2 ps
     - 303 / 25
   * - hold swaps, 2 passes (88 cells; the third found none)
     - -569.5 ps / -12.7 ns
     - -11.8 ps / -40 ps
     - 303 / 25

In all 1,296 cells changed flavour: R to L 577, L to SL 611, R to SL 20,
SL to L 65 and L to R 23. The worst setup path is still the attribute
input through the hold repair's delay cells on the detoured net
(``attr_data[205]``, run record above), now in SL; flavour swaps cannot
shorten that wire, and the capacitance misses (up to 141.2 fF on
``place10602``) need larger drivers and so new routing.

T22 became the flow variant ``base`` (T18d moved to ``t18d``) and its
GDS was merged again with the slice's (P11). ``signoff`` ran on it as two
runs, the layout checks with ``--record`` (``build/signoff/xfb``) and the
decks (``build/signoff/xfb.decks``), both with P11's views:

.. list-table::
   :header-rows: 1

   * - Check
     - T22
     - T18d
   * - Setup, func, SS
     - -548.3 ps (``attr_data[205]`` to ``u_attr_in/g_fifo[1].data_q[205]``),
       259 of 15,325 endpoints, -11.97 ns in all
     - -1,131.4 ps, 659 endpoints, -41.3 ns
   * - Setup, func, TT / FF
     - -248.8 ps (4) / -86.6 ps (2)
     - -495.9 ps (30) / -207.4 ps (4)
   * - Output setup, SS
     - +111.9 ps
     - passes
   * - Hold, FF, both modes
     - -11.8 ps (``u_merge/merge_data[42]`` to ``merge_data[62]/SI``, a
       scan link with no cell between), 8 endpoints, -40.3 ps in all; TT
       +4.6 ps
     - -24.2 ps (38) / -11.2 ps at TT
   * - Port skew, SS
     - 58.8 ps on 228 of 852 port registers
     - the same
   * - Clock-pin slew, TT
     - 74.9 ps on 2 of 5,660 pins
     - the same
   * - Slew pins over 320 ps, SS / TT / FF
     - 305 / 126 / 87
     - 391 / 154 / 93
   * - Capacitance pins over the limit, SS / TT / FF
     - 25 / 25 / 26
     - 25 at every corner
   * - Bench, gate-level simulation, equivalence, IR drop, power, routing,
       goals
     - pass (24 of 24 gate-level runs; 178.73 mW)
     - pass
   * - DRC deck, LVS (``build/signoff/xfb.decks``)
     - pass (DRC 4,082 s on 206 of the die's 1,027 windows, LVS 661 s)
     - pass
   * - SLVT share (``make check-slvt``)
     - 17.29% of 36,102 logic cells
     - 15.7%

The levels check read the slice's P11 run at first (``build/signoff/xfb_slice.full``)
as older than the top's RTL changes; the slice's full run was repeated and
recorded in this session (``build/signoff/xfb_slice``, P11, SIGNOFF OPEN on
slack, clocks and electrical), and ``--only levels`` (``build/signoff/xfb.levels``)
then read it as OPEN on its listed misses, with no older report.

Status
------

T22 is the top's layout of record: the flow variant ``base`` holds it, and
the README table and ``signoff/pending`` give its figures. It is T18d with
1,296 cells in another flavour, so T18d's placement, routing and picture
(``xfb_t18d_route.png``) stand for it. T18d is kept as the variant ``t18d``
and T14 as ``t14``. T15 and T19 have no routed database.

T22's setup misses are still the attribute inputs, through the hold
repair's delay cells on nets that detour round the north strip's overflow;
flavour swaps took the worst from -1,131.4 ps to -548.3 ps and the total
from 41.3 ns to 11.97 ns, but cannot shorten the wire. Its hold misses (8
endpoints at FF) are scan links between merge registers with no cell
between them, which a flavour swap cannot slow. The next runs:

* the north strip's crowding under the attribute pins, which neither the
  ECO (T20) nor the wider field with the data-leg hold repair (T21) has
  yet cleared, read again from T19's and T21's congestion maps before a
  new floorplan run;
* a delay cell on each of the 8 scan links, and larger drivers for the 25
  capacitance misses, both of which need new wires and so an ECO route;
* the top signed off again with the slice's next views once a closure ECO
  of the slice (P14) routes clean (run record "Slice closure").
