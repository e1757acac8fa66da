Top T45: the scheduler in a wider middle column
===============================================

T45 takes the top of ``2524383`` from synthesis through placement, the
clock tree and global routing on the clock-tree views of slice F11, with 3
threads. Synthesis gives the scheduler 2,550 um2 and the top's own logic
about 5,600 um2. After the scan swap the scheduler takes 2,700 um2 in 21,589
cells:

=========================  ======  ========
Unit                       Cells   um2
=========================  ======  ========
scheduler                  21,589  2,700
staging store               8,398  1,028
write master                6,536    939
register file               4,659    721
attribute input             2,212    431
merge                       1,670    241
=========================  ======  ========

Cause
-----

A plain global placement of the floorplan of T44 (density 0.65, no timing
or routability mode) followed by a global route with 3 extra iterations
shows the same picture as T44. Of the 16,980 gcells of overflow, 11,758
lie over the west pair's inner SRAM column, all horizontal, and the nets
through them are mostly the scheduler's own (36,278 net entries in the
overflowed gcells, against 20,458 for the staging store and 16,805 for the
broadcast). The scheduler spreads from x 286.8 to 400.3 um (10% and 90%),
across that column, because no logic column of the center can hold it.
The middle column between the two SRAM pairs is 13.7 um wide and has
1,133 um2 of rows. A fence at the placement density would need
2,700 / 0.65 = 4,150 um2, more than the middle column and both strips
beside it can spare.

Fences
------

The placer treats every region as a fence. For each fenced group it
counts every site that a placement blockage takes, wherever it lies in the
core, against the fence's own free area. A probe with
the register file fenced in the south strip (1,109 um2 for 721 um2) and the
scheduler in a 37.7 um middle column (3,456 um2 for 2,700 um2) read:

::

   [INFO GPL-0014] Region name: reg_file.
   [INFO GPL-0015] Region area:                  1109.374 um^2
   [INFO GPL-0017] Fixed instances area:         6925.485 um^2
   [INFO GPL-0019] Utilization:                   -13.186 %
   [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
   Automatically adjusting to uniform density -0.8700.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The 6,925 um2 are the SRAMs' 1 um halo rings (1,283 um2) and the sites
held by the spine's and the north strip's partial blockages. With the
partial blockages taken off, each fence still carried the 1,283 um2 of
halo rings, and the scheduler's fence stopped on GPL-0301 at 139.8%.
Putting the 8,052 tap cells (234.8 um2) in a group of their own changed
nothing. A fence smaller than about 7,000 um2 therefore cannot be used in
this floorplan, which is likely also what stopped the fence of T38
(GPL-0304). The probes were scratch sessions, and no fence is in the flow.

Fix
---

The center's end strips are now 8 um and its SRAM pin channels 14 um
(``XFB_SRAM_END_STRIP`` and ``XFB_SRAM_CHANNEL``), which widens the middle
column to 37.7 um (3,456 um2 of rows). 14 um is the pin channel that the
floorplan check requires, and T11 ran 8 um end strips before. The same
plain probe on the new floorplan:

===================================  =====================  =====================
Figure (plain placement, 3 passes)   13.7 um middle column  37.7 um middle column
===================================  =====================  =====================
gcells over, total overflow          9,191, 16,980          7,998, 12,644
overflow over the west inner column  11,758                 7,971
scheduler net entries in them        36,278                 17,408
scheduler x at 10%, median, 90%      286.8, 341.9, 400.3    291.2, 383.2, 402.4
===================================  =====================  =====================

A third probe also held the south strip west of the west pin channel to
20%, to push the register file toward the middle. It raised the overflow to
19,406 and was dropped. A fourth, after T45, kept the 20 um channels with
8 um end strips (a 25.7 um middle column): 15,927 of overflow, 11,221 of it
over the west pair's inner column.

Placement and tree
------------------

The flow's global placement converged at iteration 1,114 (overflow 0.0994,
7 min 28 s). After the tree the units sit as follows (x and y in um, 10%,
median and 90%):

=================  =====================  ==================
Unit               x                      y
=================  =====================  ==================
register file      282.3, 290.8, 350.5    62.0, 108.9, 117.9
scheduler          287.9, 379.7, 406.2    3.9, 19.8, 92.7
staging store      330.5, 396.9, 454.9    33.3, 75.7, 100.6
merge              282.6, 445.2, 500.5    30.9, 52.8, 72.8
write master       386.0, 445.1, 495.4    3.1, 11.7, 47.7
=================  =====================  ==================

.. image:: xfb_t45_density.png
   :alt: T45 after the clock tree, placement density in 5 um bins

The scheduler's median now lies in the middle column (x 374.0 to
409.7 um), with its lower half in the south strip. The register file went
to the north-west corner of the center, not to the south strip.
``make -f flow/flow.mk report-top TOP_STAGE=4_cts CLOCK_TREE=1``:

::

   report: setup WNS -196.9 ps
   report: setup TNS -5765.6 ps
   report: hold WNS 35.8 ps         (SS; FF -4.5 ps, setup at FF +174.8 ps)
   report: cells 61743 (LVT 15775 RVT 36134 SLVT 9834 other 0), standard cell area 8095 um2
   u_regs/u_reg_file/ack_rdata[27]$_DFF_P_/D  1679.28  1876.16  -196.88 (VIOLATED)
   u_sched/prim_wbeats[2]$_DFF_P_/D           1704.49  1774.12   -69.63 (VIOLATED)

The scheduler's worst path now runs from ``u_sched/align_adv[1]`` through
25 cells to ``u_sched/prim_wbeats[2]``, with slews of 106 ps at most, and
misses by 69.6 ps (T43: 21 cells, slews to 249 ps, -360.6 ps). The worst
path of the stage is now the register file's read-back, from
``u_regs/u_reg_file/address[4]`` to ``ack_rdata[27]``, about 25 cells with
wire buffers across the north-west corner where the register file
landed.

Global routing
--------------

The global route after the tree did not converge, and it was stopped in
its 11th extra iteration (``congestion-5.rpt`` and ``congestion-10.rpt``
of the stage):

=========================================  ===================  ===================
Extra iteration                            5th                  10th
=========================================  ===================  ===================
gcells over (total overflow)               10,100 (20,887)      10,055 (21,005)
over the west pair's inner SRAM column     6,576 (14,509)       6,971 (15,812)
north strip, south strip                   972, 793             892, 796
=========================================  ===================  ===================

The overflow is still horizontal over the west pair's inner SRAM column
(now x 339.7 to 373.0 um), spread over its whole height. Counted by
distinct nets at the 10th iteration, the staging store has 509 nets there,
the scheduler 267 and the merge 253. The narrower pin channels pushed the
staging store's pin logic out of the west channel, so its median moved
from x 435.2 um (probe of T44's floorplan) to 396.9 um in the middle
column, and its nets back to the west SRAMs now cross the inner column.
The register file, in the north-west corner, sends its configuration
across the same column to the scheduler (10,507 entries of ``u_regs``
nets in the overflowed gcells).

Results
-------

=====================================  ==================  ======================
Figure                                 T44                 T45
=====================================  ==================  ======================
middle column, pin channels, ends      13.7, 20, 14 um     37.7, 14, 8 um
global placement                       T43's, 0.099        converged, 0.0994 at
                                                           iteration 1,114
placement WNS / TNS (ps)               -508.0 / -9,115     -412.2 / -13,557
                                       (T43)
wire buffers after the tree            2,820 on 2,066      2,868 on 2,125 nets
                                       nets (T43)
setup after the tree, SS (ps)          -360.6, TNS -4,524  -196.9, TNS -5,766
scheduler's worst after the tree (ps)  -360.6              -69.6
hold after the tree, SS / FF (ps)      +26.5 / +22.7       +35.8 / -4.5
setup after the tree, FF (ps)          +105.0              +174.8
cells, own cell area after the tree    57,962, 7,647 um2   61,743, 8,095 um2
SLVT share after the tree              14.6%               15.9%
gcells over, 5th / 10th extra          3,066 / 2,317       10,100 / 10,055
iteration
=====================================  ==================  ======================

The register file lands in the north-west corner in T45, and its read-back
makes the stage's worst path. The scheduler's own paths improved by
291 ps at the tree.

The flow is back at the end strips and channels of T44 (14 and 20 um),
because T45's global route overflowed three times as many gcells at the
5th extra iteration. T45's figures after the tree show what the scheduler
gains from a compact placement, about 290 ps on its own paths.

Not checked
-----------

The global route was stopped, so no ``5_1_grt.odb`` was written, and the
flow's timing at global routing, the floorplan check and detailed routing
were not run. The figures after the tree are those of ``report-top`` on
placement parasitics. The hold miss at FF (-4.5 ps, one endpoint) was not
traced. The plan's table of the center gives the 14 um end strips and
20 um channels, to which the flow has returned.

Open
----

* The center's horizontal overflow over the west pair's inner SRAM
  column, now made by the staging store's nets back to its west channel,
  the scheduler's and the register file's configuration bus.
* The register file is not in the south strip. No fence can hold it there
  beside the flow's partial blockages (section Fences).
* Setup at the tree: -196.9 ps on the register file's read-back and
  -69.6 ps on ``u_sched/prim_wbeats``.

T46: the scheduler cut at the west inner column
-----------------------------------------------

T46 keeps the floorplan of T44 (14 um end strips, 20 um pin channels) and
tries to hold the scheduler's own nets off the west pair's inner SRAM
column. Every probe is a scratch session on the T44 floorplan's pin
placement, with a plain global placement (density 0.65, no timing or
routability mode) and a global route of 3 extra iterations, as in T45.
Overflow figures are the sums over the congestion report's gcells, as
before.

Counting the nets that cross a vertical line through each SRAM column,
with the SRAM pins at their own positions, shows how much each column
carries in T44's probe:

==============================  ============  ============  ============
Nets across the column          west outer    west inner    east inner
                                (x 315 um)    (x 368 um)    (x 415 um)
==============================  ============  ============  ============
all nets                        1,541         2,102         1,688
scheduler's own                 478           817           271
staging store's own             0             266           270
broadcast to the slices         261           261           261
merge's own, beat data          256, 0        256, 256      256, 256
register file to scheduler      39            40            under 13
horizontal overflow there       260           11,758        1,118
==============================  ============  ============  ============

So a column carries about 1,600 nets before it overflows, and without the
scheduler's own nets the west inner column would carry about 1,290. The
scheduler sits 770 um2 in the west end strip, 680 um2 in the west channel
and 510 um2 in the middle column, evenly spread across both west columns.
The staging store's pin logic does stay in its channels (31 of its SRAM
nets cross the west inner column), and the east end strip holds only
131 um2 of cells.

The partitioner (``triton_part_hypergraph``) cuts the whole scheduler at
the same 64% to 36% split of its area with 256 to 349 nets, against the
817 that global placement leaves across the column, so the scheduler
itself can be split there. Its fixed vertices abort this build
(assertion in ``Coarsener::VertexMatching``), so the nets to outside pins
were tied to two anchor vertices, each as heavy as the scheduler, which
no balanced cut can put on one side. A hook after global placement then
moved every scheduler cell on the wrong side of the column to the mean
position of its own part's neighbours on its side:

=====  ======================================================  =========  ==========  ==========  ==========
Probe  After global placement                                  Overflow   West inner  East inner  West outer
=====  ======================================================  =========  ==========  ==========  ==========
T44    none (T45's probe of the T44 floorplan)                 16,980     11,758      1,118       260
q0     T44's probe, legalized                                  17,751     11,862      1,319       303
q4     cells within 35 um of the column cut, 6,034 moved,      42,632     6,855       3,077       6,149
       legalized
q5     as q4, with global placement's positions given to the   32,239     6,518       1,610       6,922
       partitioner, 6,007 moved
q6     as q5, then global placement again from those places    16,707     7,859       5,288       168
       (``-skip_initial_place``)
=====  ======================================================  =========  ==========  ==========  ==========

In q4 and q5 the moved cells land beside their neighbours in the west
end strip and the middle column, so the cut leaves the inner column but
the west part now crosses the outer column, and the cells piled at the
channel edges add vertical overflow there (3,328 gcells of overflow in
the west channel in q4). The partition also differs from global
placement's arrangement in half of the cells near the column, whether or
not it is given their positions. In q6 the placer spreads the scheduler
again: its own nets across the west inner column are 736 (817 before) and
across the east inner column 464 (271 before), with 133 um2 moved from
the west end strip to the middle column and the east channel. The
overflow moves with it from the west to the east inner column, and the
router's total over all layers rose from 21,509 to 23,097. An earlier
probe moved the staging cells on SRAM nets to their pins in the channels
without legalization, on a count that had placed the SRAM pins at the
macro centres. Those cells were already in their channels, and the probe
read 20,006.

.. image:: xfb_t46_density.png
   :alt: T46 probe q6, the center after global placement, placement density in 5 um bins

The picture shows the center after q6's placement (``flow/scripts/save_layout.tcl``
with ``HEATMAP=1`` on the probe's database, cropped to the center). Every
logic column but the east end strip is full, and the scheduler fills the
west end strip, the west channel and the middle column around the west
pair.

None of the probes cuts T44's figure clearly, so the real flow was not
run, and no hook of T46 is in the flow. Every column of this floorplan
has 300 nets or fewer of room once the staging store, the broadcast and
the merge are routed, while any even spread of the scheduler across a
column puts 450 to 800 of its own nets on it. An arrangement that holds
the scheduler's split after global placement needs a region that the
placer accepts (section Fences), or room in the floorplan for the
scheduler between two SRAM columns.

=====================================  ===================  ===================  ===================
Figure (plain placement, 3 passes)     T44 floorplan        T45 floorplan        T46 (q6), T44
                                                            (37.7 um middle)     floorplan
=====================================  ===================  ===================  ===================
gcells over, total overflow            9,191, 16,980        7,998, 12,644        10,178, 16,707
overflow over the west inner column    11,758               7,971                7,859
overflow over the east inner column    1,118                not read             5,288
scheduler x at 10%, median, 90%        286.8, 341.9, 400.3  291.2, 383.2, 402.4  288.4, 346.1, 416.6
scheduler's own nets across x 368 um   817                  not read             736
=====================================  ===================  ===================  ===================

Not checked in T46: legalization of q6, timing of any probe, the flow's
routability and timing modes (which the flow's own global placement
uses), and the floorplan check, since the floorplan did not change.

T47: the registered scheduler lookups, placed
---------------------------------------------

T47 takes the top of ``fb34634`` from synthesis through placement on the
committed floorplan of T44 (14 um end strips, 20 um pin channels) and the
clock-tree views of slice F11, with 3 threads and no flow change. Its
scheduler registers the restart and beat lookups a cycle ahead of the W
beat count (record "Scheduler: the W beat count and the restart tables").
Synthesis gives the scheduler 2,630.8 um2 in 22,067 cells (T45 2,550.4 um2
in 21,584), and after the scan swap it takes 2,791.2 um2 in 22,072 cells
(T45 2,699.7 um2 in 21,589). The other units are as in T45.

Global placement converged at iteration 1,370 (overflow 0.0992, 8 min
11 s), with a routability inflation of 1,104.7 um2 (+16.5%, T45 +11.3%).
The hook after it moved 924 cells (114.2 um2) from over the slices to the
center's edges, against 132 in T45. ``make -f flow/flow.mk report-top
TOP_STAGE=3_place`` reads:

::

   report: setup WNS -954.4 ps
   report: setup TNS -24009.4 ps
   report: hold WNS 39.8 ps         (SS; FF -2.8 ps, TNS -6.8 ps, setup at FF -179.3 ps)
   report: cells 48950 (LVT 13267 RVT 28496 SLVT 7187 other 0), standard cell area 6584 um2
   u_sched/restart_table[0][263]$_DFFE_PP_/D  941.06  1895.44  -954.38 (VIOLATED)

The same target on T45's ``3_place.odb`` gives the -412.2 ps and
-13,557.5 ps of T45's table, so the two runs are read the same way.

Cause
-----

Every setup miss beyond -86 ps is in rank 0 of the restart table. Its 49
endpoints carry -15,579 ps of the stage's TNS. Global placement left a
cluster of rank 0's restart logic in the spine at the west end of the die,
209 scheduler cells at x under 25 um, and after placement 716 scheduler
cells (90.2 um2) lie west of x 270 um, against 73 in T45. Of the 270 nets
of the cluster at the die's end, 189 stay inside it and the other 81 go
back to the scheduler in the center at x 281 um, so nothing outside the
scheduler holds it there. The worst path, from ``u_sched/next_step[15]``
to ``u_sched/restart_table[0][263]``, crosses the 270 um between the
center and the die's end four times:

=====================================  ===========================  =============================
Worst placed path                      T45                          T47
=====================================  ===========================  =============================
startpoint                             ``u_regs/u_reg_file/``       ``u_sched/next_step[15]``
                                       ``address[4]``
endpoint                               ``u_regs/u_reg_file/``       ``u_sched/restart_table``
                                       ``ack_rdata[20]``            ``[0][263]``
cells after the launching flop         18, 8 of them buffers        34, 21 of them buffers
arrival, of it in buffers (ps)         1,329.7, 484.9               1,895.4, 1,002.0
slack (ps)                             -412.2                       -954.4
=====================================  ===========================  =============================

=====================================  ===========================  =============================
Worst placed path into ``u_sched``     T45                          T47
=====================================  ===========================  =============================
startpoint                             ``u_sched/g_edge[0].``       ``u_sched/next_step[15]``
                                       ``replica_low[2]``
endpoint                               ``u_sched/pending[7]``       ``u_sched/restart_table``
                                                                    ``[0][263]``
cells after the launching flop         21, 3 of them buffers        34, 21 of them buffers
arrival, of it in buffers (ps)         1,042.6, 216.3               1,895.4, 1,002.0
slack (ps)                             -96.7                        -954.4
=====================================  ===========================  =============================

Outside that cluster the scheduler is faster than in T45. The W beat count
(``u_sched/prim_wbeats``) meets setup at placement (T45 -18.4 ps on 6
endpoints), and the scheduler's worst endpoint outside rank 0 of the
table is ``u_sched/cur_end`` at -54.6 ps (T45 ``pending[7]`` at
-96.7 ps). The register file's read-back (``ack_rdata``) meets setup
(T45 -412.2 ps), and its worst endpoint is ``written[10]`` at -38.4 ps. The write
master's W data now has 253 endpoints over (worst -39.0 ps, TNS
-6,486 ps) against 119 (-40.8 ps, -1,327 ps), and the staging SRAMs'
inputs 13 (worst -86.0 ps on ``u_stage/g_bank[0].u_sram`` ``addr_in[0]``).
The endpoint counts are those of ``report_checks -slack_max 0`` on the
same view as ``report-top``.

Results
-------

=====================================  ======================  ======================
Figure at placement (``3_place``)      T45                     T47
=====================================  ======================  ======================
RTL, floorplan                         ``2524383``, middle     ``fb34634``, T44's
                                       column 37.7 um          (13.7 um)
scheduler synthesized (um2, cells)     2,550.4, 21,584         2,630.8, 22,067
scheduler after the scan swap          2,699.7, 21,589         2,791.2, 22,072
global placement                       1,114 iterations,       1,370 iterations,
                                       0.0994                  0.0992
scheduler cells west of x 270 um       73                      716
setup WNS / TNS at SS (ps)             -412.2 / -13,557.5      -954.4 / -24,009.4
setup endpoints over at SS             358                     408
rank 0 of the restart table (ps)       -39.3, TNS -149         -954.4, TNS -15,579
scheduler outside that rank (ps)       -96.7 worst             -54.6 worst
hold SS / FF (ps)                      +39.6 / -1.8            +39.8 / -2.8
setup at FF (ps)                       +13.4                   -179.3
cells, own cell area                   48,132, 6,444 um2       48,950, 6,584 um2
SLVT share                             16.8%                   14.7%
=====================================  ======================  ======================

The two runs differ in both the RTL and the floorplan, so the table does
not separate what the registered lookups gained from what the narrower
middle column cost. T47's worst slack and TNS are worse than T45's
because of rank 0's cluster at the die's west end. Without rank 0 of the
table, T47 reads -86.0 ps and -8,431 ps.

Not run or not checked
----------------------

The clock tree and routing were not run, because T45's tree took 43 min
and would not have finished inside this session. Hold at FF (-2.8 ps) was
not traced. Why global placement pushed rank 0's cluster along the spine
to the die's end, rather than into the center, was not traced beyond its
nets.
