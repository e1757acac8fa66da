Top T41 to T44
==============

These runs place the top of ``2d24318`` (the restart tables from shared
terms, the AHB-Lite reset mend) on the slice views of F10, written by
``make -f flow/flow.mk abstract-slice`` from F10's clock-tree database
(``SLICE_ABSTRACT_SOURCE=4_cts``), with 3 threads. F10's flow goes from
placement straight to the tree, so it never writes the repaired placement
that the target reads by default. Synthesis repeats T39: the scheduler takes
2,237 um2 and the top's own logic 5,320 um2. After the scan swap the top's
cells take 5,808 um2, and global placement starts from 6,269 um2 with the
port buffers, against 13,247 um2 of free rows in the center (x 279.0 to
504.6 um), 1,275 um2 under each inner slice and 926 um2 under each outer
one.

Global placement
----------------

T41 held the spine under the slices to 5%, the die's ends (40 um) to 20%
and the gaps beside the slices to 10%, at the stock density of 0.65. Its
placement settled at an overflow near 0.22 by iteration 1,020 and then
diverged, the wirelength growing from 0.6 to 16 million um. It was stopped
at iteration 3,170. Probes of ``global_placement`` alone (density 0.65, no
timing or routability mode, from T41's database after pin placement, in a
scratch session that is not kept in the tree) found which hold does it:

=====  ============================================  =================================
Probe  Holds during global placement                 Result
=====  ============================================  =================================
b      spine 5%, ends 20%, gaps 10%                  diverged (GPL-0305)
c      spine 20%, ends 20%, gaps 10%                 diverged (GPL-0305)
d      spine 20%, ends and gaps free (T33's)         converged
e      spine 5%, ends 20%, gaps free                 diverged (GPL-0305)
f      as e, AHB-Lite slave fixed at the west end    diverged (GPL-0305)
g      spine 5%, ends and gaps free                  converged, overflow 0.0995 at
                                                     iteration 408
=====  ============================================  =================================

So the held ends stop the placement at any spine density, whether or not
the AHB-Lite slave is free to move, and the 5% spine does not. T37's and
T38's holds included the ends too. From T42 on only the spine is held, to
5% (``XFB_SPINE_DENSITY``). Probe g put 702 um2 of the register file in the
center and 16 um2 under slice 0, the AHB-Lite slave at the west end, and 99
nets across the spine under slice 0, against the 440 tracks there.

Legalization and the gaps
-------------------------

T42's global placement converged in 5 min 48 s (overflow 0.099 at
iteration 1,557), with timing-driven repair and 14 routability passes.
After the tree its global route still had 7,847 overflowing gcells after
10 extra iterations, and it was stopped there:

::

   congestion: 7847 markers
     over_slice0      5027 markers
     center           2425 markers
     over_slice2       196 markers

The 5,027 markers over slice 0 come from 37 nets of the register file and
the scheduler, each crossing the whole slice at y 80 to 100 um, where the
top has no horizontal layer below M8 (capacity 0). Global placement had left
121 um2 of cells over the slices and in the gaps, and the detailed placer
put them in the nearest rows, the gap between slices 2 and 0. In T43 the
hook after global placement (``flow/xfb/post_global_place.tcl``) moves such
cells to the center's nearer edge at their own height before legalization,
and leaves the tie cells of the outer slices' unused inputs beside their
pins. It moved 625 cells (90.9 um2), and T43's route had no overflow over
slice 0.

Repair after the tree puts its repeaters on the straight line between a
driver and its loads, and legalization moves those over a slice into the
gaps as well. In T43 one of them (between slices 1 and 3) left net16056
crossing slice 1 at y 107 um, 237 overflowing gcells that no iteration can
clear. T44 is T43's tree routed again, with the repeaters in the gaps moved
to the spine below them before global routing
(``flow/xfb/pre_global_route.tcl``, 15 cells). Its route had no overflow
outside the center.

The center
----------

The other 2,425 markers lie over the inner SRAM column of the west pair and
the middle column (x 340 to 440 um, y 40 to 100 um), all horizontal, on
the staging read data, the merge and buffered top-level nets. After T42's
tree the cells sit off center:

=========================  =========  ========  =========
Unit                       x at 10%   median    x at 90%
=========================  =========  ========  =========
register file              280.4      288.1     309.5
scheduler                  283.7      338.4     396.7
staging store              337.3      435.6     449.8
merge                      282.6      442.6     499.5
write master               391.6      450.5     495.4
=========================  =========  ========  =========

.. image:: xfb_t43_density.png
   :alt: T43 after detailed placement, placement density in 5 um bins

The register file is drawn to the west edge by the AHB-Lite handshake and
the configuration ports of slices 0 and 2, and the scheduler follows its
configuration bus, so that the scheduler's nets to the merge, the staging
store and the write master cross the west pair's inner SRAM column, where
only M6 runs east-west. The east end column stays nearly empty. The plan
puts the scheduler in the middle column and the register file in the south
strip. No trial has tried to hold them there yet.

Timing
------

The worst paths at every stage end in the scheduler's restart table and
its W beat counts (``u_sched/restart_table[1][*]``,
``u_sched/prim_wbeats[*]``). T42's worst placed path runs from
``u_sched/g_edge[2].replica_low[2]`` through 21 cells to
``u_sched/restart_table[1][73]``: 1,333 ps against 970 ps, of which about
240 ps is wire, with slews up to 249 ps on the scheduler's spread nets.

The tree's repair takes the worst slack from -539.0 to -263.9 ps in T43 on
the flow's view. ``make -f flow/flow.mk report-top TOP_STAGE=4_cts
CLOCK_TREE=1`` on T43's tree, with the functional constraints and
placement parasitics, reads:

::

   report: setup WNS -360.6 ps
   report: setup TNS -4524.0 ps
   report: hold WNS 26.5 ps         (SS; FF +22.7 ps, setup at FF +105.0 ps)
   report: cells 57962 (LVT 16070 RVT 33401 SLVT 8491 other 0), standard cell area 7647 um2
   u_sched/prim_wbeats[5]$_DFF_P_/D  1666.14  2026.72  -360.58 (VIOLATED)

Results
-------

=====================================  ==================  ==================  ==================
Figure                                 T42                 T43                 T44
=====================================  ==================  ==================  ==================
global placement                       converged, 0.099    as T42              T43's
placement WNS / TNS (ps)               -392.1 / -33,969    -508.0 / -9,115     T43's
tree repair, WNS (endpoints)           -215.4 (63)         -263.9 (10)         T43's
hold after the tree (ps)               +25.0               +25.0               T43's
wire buffers after the tree            2,969 on 2,134      2,820 on 2,066      T43's
                                       nets                nets
gcells over, 5th extra iteration       9,044               3,178               3,066
  over slice 0 / slice 1               5,275 / 0           0 / 237             0 / 0
  center                               3,090               2,941               3,066
gcells over, 10th / 15th / 20th        7,847 / - / -       - / - / -           2,317 / 1,299 /
                                                                               2,677
=====================================  ==================  ==================  ==================

None of these trials reached global routing without overflow. T44 was
stopped at its 21st extra iteration, since its overflow had turned up again
between the 15th and 20th. The flow's own timing at global routing was
therefore not read in any of them, nor detailed placement's checks after
the route, nor the floorplan check. After T42's tree the center held
12,449 um2 of SRAMs and 7,311 um2 of the top's cells, near the floorplan
check's ceiling of 75% for the center.

Open
----

* The center's horizontal overflow over the west pair's inner SRAM column
  (x 340 to 440 um). The scheduler and the register file sit in the west
  third of the center, while the merge, the staging store and the write
  master sit east of the middle column.
* Setup at the tree: -360.6 ps at SS on the scheduler's W beat counts and
  restart table. These paths are about 20 cells deep before any wire, so
  placement alone does not close them.
* The scheduler change for the restart of views 0 and 1 (300 to 400 um2 in
  ``u_sched``) is not placed. The center's free rows (13,247 um2) hold the
  top's 6,269 um2 at 47% at global placement, so the size fits, but the
  change adds logic to the same paths.
