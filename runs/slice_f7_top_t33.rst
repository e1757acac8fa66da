Slice F5 to F7 and top T33 to T36
=================================

These runs follow the design fixes for one layout (record "Design fixes for
one layout") on RTL with the gather width fixed at 8 and each staging pin
channel holding its own copy of the held write data. The databases of F3
and T30 to T32 were lost with their machine, so the slice had to be routed
again.

Slice hold at FF
----------------

F3's sign-off missed hold at FF by 4.1 ps on 5 scan links (``scan_in[1]``
to ``u_vstore/g_row[3].row[230]`` SI, and four links between vertex-store
row registers). The flavour swaps after routing cannot mend such a path,
since a link from a flop's output straight to the next flop's SI has no
cell to swap. Two margins before routing were tried first:

=========  ==============================================  =============================================
Run        Change (clean clone, 10 threads)                Result at the clock-tree repair and after
=========  ==============================================  =============================================
F5         ``HOLD_SLACK_MARGIN`` 20 ps on every endpoint   377 endpoints under 20 ps left, worst -28.7 ps;
           (``cb198bc``)                                   stopped in global routing
F6         10 ps, and 20 ps on SI pins alone               4,235 delay cells on 4,323 scan links under
           (``519ac0c``)                                   20 ps; global routing ran into extra
                                                           iterations, stopped
=========  ==============================================  =============================================

The -28.7 ps after the clock-tree repair is not F5's own: F7, with F3's
margin of 10 ps, reads the same figure there (``u_out/ft_near_out_data``
feedthrough registers), and its global-route repair takes it to +1.2 ps.
A margin on every scan link costs thousands of cells for five misses, so
the flow keeps F3's margin and the misses go to a hold ECO on the routed
database (``flow/scripts/eco_hold.tcl``, run before the filler cells after
the flavour swaps). It puts a delay cell (``HB1xp67``, about 11 ps at FF)
beside each endpoint still under 10 ps at FF or SS on the route's own
extraction, keeps 40 ps of setup at the endpoint and the driver's other
paths out of a setup miss, and routes only the split nets again. Two
trials on F7's global-route database showed that ``insert_buffer`` in a
session with global-route parasitics, and an incremental global route,
both stop on a floating-point exception; the ECO therefore widens the old
net's guides over the new cell's pins and copies them to the new net, and
only detailed routing runs. With placement parasitics and the router
skipped, the trial placed and legalized 40 cells.

Slice global routing
--------------------

F7 was F3's flow from the clock tree on, with global routing keeping half
of M2 and 40% of M3 (the setting of F4, never routed). Its first global
route repeated F4's exactly (no overflow, 552,471 um, 12 extra
iterations, 18 minutes), but the incremental route after the wire repair
stopped on GRT-0183, a heap underflow on clock net
``clknet_0_u_vstore/row_clk[4]``:

::

   [ERROR GRT-0183] Net clknet_0_u_vstore\/row_clk\[4\]: heap underflow during 3D maze routing.

The slice therefore went back to F3's layer adjustment (``b3add71``), and
F7 ran again from global routing. It repeats F3 there: worst setup slack
+0.73 ps, no overflow, 2 minutes for the first route. Its detailed route
then repeated F3's markers pass for pass:

::

   F7: 30,672 15,530 16,802 5,090 2,458 1,787 1,345 962 712 519 293 153 127 75 72 64 11

Passes 12 to 17 took 8 to 13 minutes each at about 1.3 cores of 10, so
the route ran well behind F3's 3 h 11 min. It was stopped after pass 17
for the landing, so F7 has no routed database, and the hold ECO has not
run on a routed slice.

Top T33
-------

T33 is the top of ``97f7751`` (the staging store's held-data copies, the
gather width fixed at 8) on F7's clock-tree views, 4 threads, to global
routing. The staging store's second write bus was the cause of T31's and
T32's overflow between the pin channels, and with one bus into each
channel the center calmed: 957 of the 9,647 overflowing gcells of global
routing's 15th extra iteration lie at x 350 to 450 um, against most of
them in T31.

The overflow moved to the spine under the west slices. 8,602 of the 9,647
gcells (20,303 tracks of overflow in all) lie at x 190 to 300 um and y 0
to 60 um, on the register file's and the scheduler's nets, where the
placer drew the register file along the spine toward the AHB-Lite pins at
the die's west end (1,042 of its cells west of x 250 um, on the spine
under slices 2 and 0). The spine is held to 20% cells, which the register file, grown
by its per-register enables, still fills. The clock-tree repair ended at
-67.3 ps on 248 endpoints (``u_sched/cur_align``). T33 was stopped in its
second round of extra iterations.

.. image:: xfb_t33_cts.png

Two trials on T33's synthesis and F7's views then tried to keep the
register file off the spine (branch ``h-spine``, reverted and merged, so
that neither setting is in the flow):

=====  ==========================================  ===============================================
Run    Change                                      Result
=====  ==========================================  ===============================================
T34    no global placement on the spine under the  global placement ended at 0.193 overflow (GPL
       slices (``56fae40``)                        reverted to iteration 1,155), then DPL-0036 in
                                                   detailed placement: the center cannot hold the
                                                   spine's cells
T35    spine at 20% again, and a region of the     GPL-0301, utilization 187.9%: the placer keeps
       center for the register file's 4,659 cells  every other cell out of a region, so the rest
       (``4740f90``)                               of the top had to fit outside the center
T36    spine at 10% (``23ffd4a``), on the RTL with  GPL-0305, global placement diverged at 0.194
       the restart tables                          overflow (iteration 1,831)
=====  ==========================================  ===============================================

T34 to T36 ran on the RTL with the outer slices' restart tables, T33 on
the RTL before them. The top's own logic has outgrown what the center and a spine at 20% hold
without overflow. The scheduler of this commit's RTL is larger still
(about 1,100 more flops for the restart tables, record "Outer slices'
restart charge and the gather width of 8"). What remains to be tried is a
spine density between the two, chosen from the spine's horizontal
capacity and the nets that must cross it, or a smaller register file.
