Top routing (T7 to T14)
=======================

These runs take the top from synthesis to routing on the final outline, and
T14 to GDS and sign-off. The slice's timing views come from P11's global
route with placement-estimated parasitics, so that the top could start while
the slice was in detailed routing, and T14's sign-off reads the routed
slice's views.

Congestion at the ends, the spine and the center (T7 to T11)
-------------------------------------------------------------

T7 placed the top's own region at 52.9%, the center at 62.1% and the spine
at 13.9%. Its global routing was still removing overflow after 14 of its 30
extra iterations, with 20,000 overflowed gcells in its report, and was
stopped. The report showed two causes. The outer slices' unused inputs are
tied to constants, and with the rows cut 3 um around every slice the placer
put all the tie cells in the spine, whose wires then climbed the end gaps to
pins up to 108 um high. The placer also drew the register file along the
spine toward the AHB-Lite pins, and its wires overflowed the spine's 10.8 um
of horizontal tracks. T8 cuts the rows 1 um around the slices, so that the
tie cells sit beside their pins, and holds the spine under the slices to a
20% partial blockage during global placement, except 40 um at each end.

T8's overflow at the ends and along the spine was gone after five extra
iterations. What remained lay over the center's two middle SRAM columns
(x 350 to 430 um), in horizontal wires of ``axi_wdata``, the staging write
data and the SRAM read data, where M6 is the only horizontal layer. T9
fenced the staging logic into the two pin channels with an exclusive region,
and global placement diverged:

::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

A global route of T8's placement with two rip-up passes named the nets in
the overflowed gcells. The SRAM read data (``u_stage/bank_rdata``) appeared
41,270 times and the merge's buffered slice data 27,990 times. The
synthesized read select had combined banks of both pin channels in each gate
(bit 5, for example, in ``AO222`` of banks 6, 4 and 1), so every bit crossed
the middle columns up to three times, and the merge's four-way select did
the same with the two sides' slices. Commit ``16a224d`` makes the read select
of each pin channel and the select of each side's slices units of their own,
which hierarchical synthesis keeps, and each pin channel holds the four
banks that its select combines. The same probe, on each run's
``3_place.odb``:

===  =========================================================  =======================  ===================  ==================
Run  Center                                                     Overflow after 2 passes  Overflow at the end  Wire (um)
===  =========================================================  =======================  ===================  ==================
T8   14 um end strips, 20 um channels, 14 um between the pairs  60,553                   stopped              786,942 (2 passes)
T10  as T8, selects per channel                                 1,126                    0 after 14 passes    649,603
T11  8 um end strips, 25.7 um between the pairs                 1,385                    0 after 13 passes    744,649
===  =========================================================  =======================  ===================  ==================

T10 keeps the T8 widths and has the shorter wires, so it went on to the
clock tree.

Clock tree and hold (T10, T12, T14)
-----------------------------------

The register tree of the top is balanced to the slices' clock pins, whose
views carry the slices' own insertion delay, so its root passes 21 delay
buffers (about 330 ps at FF). Its gated branches come out early and the
leaves in the east SRAM channel late. Before any repair the worst hold path
at FF ran from ``u_stage/hold_data[199]``, clocked at 430 ps through its
clock gate, to the write data of bank 6, clocked at 640 ps:

::

   clkbuf_3_3__f_clk_regs/Y (BUFx24_ASAP7_75t_L)    472.08
   clkbuf_sram_6/A  slew 411.22   delay 132.10      604.34
   clkbuf_sram_6/Y (BUFx12f_ASAP7_75t_L)            637.90
   ...
   -209.42   slack (VIOLATED)

The SRAM clock buffer stood at the SRAM pin, 136 to 153 um from its driver
(probe T12). It now stands beside the register leaf that feeds it, which
saves its input the 400 ps slew, though the branch is no earlier (-193.7 ps
in the same probe). In T10 the hold repair after the tree found 5,202
endpoints and ran 45 minutes into 5,560 iterations, leaving -76.3 ps on
SRAM control inputs whose setup paths have no room for delay. It was
stopped, and T14 repairs setup only, after the tree, so that it reaches GDS.
After T14's tree the W output register's clock gate
(``u_axi_wr/u_out_cg/u_icg/ENA``) missed setup by 51.9 ps, its enable
depending on ``axi_wready``. T14's global routing after the tree had no
overflow on any layer, with 739,546 um of wire, in 5 minutes 22 seconds.

T14: routed and signed off
--------------------------

T14 takes T10's placement through the clock tree, global and detailed
routing, fill and GDS, with the slice's views from P11, without hold repair
and without repair after global routing. Detailed routing ended with no
violation after 1 h 53 min on 8 threads:

::

   [INFO DRT-0199]   Number of violations = 22828.   (first pass)
   [INFO DRT-0199]   Number of violations = 229.
   ...
   [INFO DRT-0199]   Number of violations = 0.

.. image:: xfb_route.png

``signoff run signoff/xfb.toml`` read the final layout in a layout run
(recorded into ``runs/signoff.csv``) and a decks run, and the function checks
of the same RTL (commit ``16a224d``) were recorded before and pass. The
layout run is PARTIAL, with 17 checks passing and slack, clocks, electrical,
IR drop, levels and goals open. The decks passed DRC (2,234 s, on 206 of the
die's 1,027 windows, the deck's own draw) and LVS (452 s, traced to the
cells' and blocks' pins, since the kit has no LVS deck).

================================  ====================================================  ======
Figure                            T14                                                   Limit
================================  ====================================================  ======
Setup, SS, func                   -1,061.1 ps, 3,514 of 15,325 endpoints                0
Hold, SS / FF                     -475.6 / -425.2 ps, 2,968 / 3,990 endpoints           0
Clock-pin slew, TT                628.7 ps on 14 pins                                   60 ps
Port skew, SS                     200.1 ps, 587 of 852 port registers                   50 ps
Slew over 320 ps, SS              1,042 pins                                            none
IR drop, VDD / VSS                3.44% / 4.94%                                         1.2%
Power (workload, TT)              179.0 mW, 7.4 mW of it in the top's clock
Cells, all levels                 151,294 (25,254 logic cells in the top)
Wire                              635,420 um
================================  ====================================================  ======

The worst setup paths run from the staging registers to the SRAM write
data, whose nets fan out to eight SRAMs across both pin channels, and with
no repair after global routing their slew reached 1.7 ns. Hold and skew come
from the tree's balance to the slices' clock pins, whose gated branches and
east SRAM channel come out up to 170 ps apart at FF. The register
``u_stage/data_select[6]`` hangs on a clock net with 628.7 ps of slew, which
also breaks its pulse width. The worst VDD drop is at the east SRAM clock
buffers in the center, and the worst VSS rise at the AXI4 port buffers on
the south edge, where the top's M5 and M6 straps end (record "IR drop under
the power virus").

The function checks, the layout checks and the decks ran in three sessions
on the same RTL and layout, so no single run gives T14's verdict. DRC judged
206 of 1,027 windows, as drawn by the deck, and 210,503 markers in 17 rules
that stock blocks break too are not judged.
