Slice F8 and top T37 to T38
===========================

Slice F8
--------

F8_PLACEHOLDER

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
from 1,796 um2 to 3,741 um2 in synthesis; they are being made smaller in
the RTL, with the same charge in every cycle, before the next top
trial.
