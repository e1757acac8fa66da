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

Status
------

T15's restarted detailed routing reached 3,463 violations halfway through
its third pass after one hour, and was then stopped by the kernel's
out-of-memory killer (signal 9, 23.7 GB peak) when a sign-off run of the
slice with eight jobs started beside it. T15 has no routed database.

T18b has no global-routing database, so no detailed routing or sign-off
run either. Its tree (``4_cts.odb`` of the flow variant ``t18b``) is the
top's latest database. The top's signed-off figures are still T14's. The
next run repeats T18b's global routing with the two changes above, and its
paths at global routing must be read against T15's before detailed
routing, since its setup after repair was 115 ps worse.
