Slice F10: the store count and hold cells at global routing
===========================================================

F10 is the slice of the RTL that counts a stored row in ``stat_vcount``
when its read is issued (``2d24318``), taken from synthesis on a clean
clone with 10 threads. It also tried the hold cells at global routing
(``flow/scripts/hold_pins.tcl``) as a rule instead of F8's five pin names,
since a new placement makes different short links. F10 did not finish its
detailed route before the landing, so it has no routed database and no
sign-off.

Hold cells at global routing
----------------------------

F9, F7's clock-tree database on the flow of ``e68e0ef``, put one HB3xp67
on each of the five links that F8's sign-off named: at global routing
``u_vstore/g_row[3].row[230]`` SI went from 3.0 to 34.9 ps of hold (setup
108.4 to 20.2 ps) and the other four from 11 to 14 ps to 48 to 57 ps. Its
detailed route was stopped by the end of its session. A new placement
makes different short links, so F10 named none.

The hook reads every SI pin's hold slack after the global-route repair.
Three rules were run on the same clock-tree database:

=========  ===============================================  ==================================================
Run        Rule (commit)                                    Result at global routing
=========  ===============================================  ==================================================
F10a       every SI pin under 20 ps, at most 600            4,109 of 5,729 pins qualified, the hook stopped the
           (``2d24318``)                                    run
F10b       under the repair's 10 ps margin, at most 200     no pin qualified; stopped in detailed routing's
           (``fa8a16e``)                                    first pass for F10
F10        under 15 ps, at most 700 (``b2ffa10``)           506 delay cells (HB3xp67), 118 of them on
                                                            vertex-store row registers
=========  ===============================================  ==================================================

The links' hold at global routing, from F10b's and F10's hook:

.. code-block:: none

   hold_pins: SI hold from 5 to 10 ps: 0
   hold_pins: SI hold from 10 to 12 ps: 146
   hold_pins: SI hold from 12 to 14 ps: 222
   hold_pins: SI hold from 14 to 16 ps: 568
   hold_pins: SI hold from 16 to 18 ps: 1973
   hold_pins: SI hold from 18 to 20 ps: 1200
   hold_pins: SI hold from 20 to 30 ps: 1620

Each cell added 30 to 46 ps of hold (lowest 41.9 ps after the cell) and
took up to 104 ps of the link's setup at SS (lowest 27.8 ps after it). The repair
of the same stage left 40 endpoints under its 10 ps margin without a pin
that had setup room, the worst at ``u_out/ft_near_out_data[95]`` (-2.6 ps
in the repair's own table). On the global-route database, ``make
report-slice SLICE_STAGE=5_1_grt`` reads:

=================================  ============  ============
F10 at global routing              SS            FF
=================================  ============  ============
setup WNS (ps)                     -5.3          +154.9
hold WNS (ps)                      +40.6         -0.7 (1 endpoint)
cells, standard-cell area          36,946, 5,578 um2
SLVT share                         15.6%
=================================  ============  ============

The global route ended without overflow (511,349 um), after 7 extra
iterations in its first pass.

.. image:: xfb_slice_f10_grt.png

Detailed routing
----------------

F10's detailed route converged much more slowly than F3's, pass for pass
(markers after each pass):

.. code-block:: none

   F3:   30,672 15,530 16,802 5,090 2,458 1,787 1,345 962 712 519 293 153 127 75 72 64
   F10:  31,574 17,381 18,511 7,209 4,428 3,199 2,747 ... 1,892 1,368 969 824 786 721 702
   F10d: 30,981 16,947

Its later passes took about 16 minutes each with under two cores busy
(pass 12: 28 min 45 s of CPU in 16 min 29 s), so the remaining passes
would have ended hours after the landing. The markers of pass 12 were
mostly end-of-line keep-outs and shorts on M2 and M4 (162 and 105
keep-outs, 91 and 24 shorts). The cause is not settled. Of the 506 new
cells, 17 were placed within two sites of the gather crossbar's padded
multiplexer cells, in the free sites that the detailed placer had kept
beside them for pin access, since the hook's legalization does not carry
that padding. F10d, the same clock-tree database without the hook's cells
(``XFB_HOLD_SI_PS`` empty, 4 threads), followed F10 over its first two
passes (30,981 and 16,947 markers), so the early passes do not separate
the cells' share from the placement's. Both runs were stopped for the
landing, F10 after pass 15 (702 markers) and F10d in its third pass.

What failed or was not run
--------------------------

F10 has no routed database, no views and no sign-off; the slice of this
RTL therefore has no layout, and the recorded slice is still F8, whose
RTL lacks the store count change. Whether the 506 cells close hold at FF
at sign-off is not known.

F11: the hook's cells kept out of the crossbar's free sites
-----------------------------------------------------------

F11 is F10 taken again from synthesis on a new machine, on the flow of
``347dca2``, with 10 threads to the clock tree and 8 from global routing on.
The hook now sets the gather crossbar's padding again before its
legalization. The flow clears ``PRE_DETAIL_PLACE_TCL`` outside placement,
so the first form of the change, which read that variable, skipped the
padding without a message. The second found 805 cells that already broke
the padding before the hook, left so by the legalizations of the clock
tree and its repairs, and stopped on the placement check:

::

   [WARNING DPL-0011] Padding check failed (805).
   [ERROR DPL-0033] detailed placement checks failed.

The hook therefore clears the padding again after its own legalization,
before the check. Synthesis, placement and the tree repeat F10 exactly
(global route 511,349 um, the same 506 scan links under 15 ps, and the
same report at global routing: setup -5.3 ps at SS, hold +40.6 ps at SS
and -0.7 ps at FF on one endpoint, 36,946 cells, 5,578 um2, SLVT 15.6%).
The new cells moved 234.7 um in all, 2.8 um at most.

The detailed route still follows F10 rather than F3 (markers after each
pass):

.. code-block:: none

   F3:   30,672 15,530 16,802 5,090 2,458 1,787 1,345 962 712 519 293 153
   F10:  31,574 17,381 18,511 7,209 4,428 3,199 2,747 ...
   F11:  30,718 17,072 18,397 6,954 3,987 2,987 2,656 2,220 1,756 1,589
   F11d: 30,981 16,947 17,963

F11d is F11's clock-tree database without the hook's cells (3 threads).
It followed F11 within 2.4% over its first three passes and was stopped
in its fourth to free its cores.

The report after pass 5 places the markers where F2's and F3's last ones
stood. Of its 2,987 markers, 3,508 net entries name the gather crossbar's
nets (``u_gather``), against 286 for the output unit and 99 for the vertex
store. They lie between x 71 and 114 um and y 29 and 50 um (10% and 90%),
1,110 of them in one 20 um square at x 60 to 80 um and y 40 to 60 um. By
kind there are 1,369 end-of-line keep-outs, 714 shorts and 324 spacing
items, on M2 (1,062), M3 (801) and M4 (652).

So the slow route does not come from the hook's cells. It comes from the
crossbar's density in this placement, which the two free sites beside
its multiplexer cells do not relieve as they did on F3. The next attempt
is to lower the crossbar's local density before detailed placement
(wider padding or a partial blockage over it), judged at the first five
passes against F3's counts. F11 was stopped for the landing after its
tenth pass (1,589 markers, F3 519 there), so the slice of this RTL has
no routed database, no views and no sign-off.
