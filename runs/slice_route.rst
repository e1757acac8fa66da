Slice routing (P7 to P9)
========================

These runs take the frozen slice on its final outline from the clock tree to
global and detailed routing. Every figure here comes from the flow's own
reports (placement- or global-route-estimated parasitics, at SS for setup and
FF for hold) unless a sign-off run is named.

Global routing overflow (P7)
----------------------------

With the platform's 25% reserve on every layer, global routing of P6's
database ended with overflow in 14 gcells, 12 of them on M5 over the SRAM
block, where M3 is blocked and vertical wires cross on M5 alone:

::

   M5              335356        129425           38.59%             0 /  3 / 12
   Total          1607422        890048           55.37%             2 /  3 / 14
   [ERROR GRT-0116] Global routing finished with congestion.

M5 and M6 reach no cell pins, so they need less reserve for pin access. With
15% on M5 and M6 and 25% kept on M2 to M4 (``pre_global_route.tcl``; the
floorplan stage stores the platform's setting, so the hook replaces it), P7
routed globally with no overflow and 47.7% of the tracks in use.

Port-driven clock gates (P7)
----------------------------

After global routing P7 missed setup by 96 ps at the configuration banks'
clock gates, whose enables come from ``cfg_valid`` and ``cfg_addr``. A port
arrives 650 ps after the mean clock, and a gate is clocked before the
registers behind it, so such a gate can never meet its enable check. P8
replaces the port-driven gates (configuration banks, the outer slice's
configuration copy and the input register) with load enables. The bench
passes unchanged.

Clock tree spread (P8, P9)
--------------------------

P8 met setup after the tree (+0.03 ps) but left 1,072 hold misses before
repair, up to 99 ps, almost all on the feedthrough read bus registers at the
center edge. Their port paths must meet setup from a 650 ps budget and hold
from a 0 ps one, so the repair can add little delay there. The free tree's
registers spread over 79 ps at FF, and those port registers sat on its late
leaves. A hand run of the tree on P8's placement with smaller register
clusters (20 sinks within 20 um) brought the spread to 54 ps and the worst
hold miss before repair to 45 ps; ``-balance_levels`` alone gave 37 ps of
spread but a 53 ps miss. P9 uses the smaller clusters.

.. list-table::
   :header-rows: 1

   * - Run
     - After the tree: setup, hold (ps)
     - After global routing and repair: setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
     - Overflow
   * - P7
     - -9.1, -34.6
     - -95.6, -1,427
     - -84.2, -2,379
     - 0
   * - P8
     - +0.03, -20.8
     - -292.1, -79,223
     - -294.5, -53,375
     - 0
   * - P9
     - +0.9, -21.1
     - -305.3, -27,491
     - -235.3, -36,761
     - 0

Global routing moves the clock far from the tree stage's estimate
---------------------------------------------------------------

From the tree to global routing the slack fell by 200 to 300 ps. The worst
paths after global routing run through the register tree's trunk nets that
the SRAM clock pins hang on: an SRAM clock pin is 25 fF, and with 20 to 30 um
of wire to it the trunk's leaves arrive up to 120 ps later than their
neighbours (``clkbuf_leaf_6_clk_regs`` in P9). Hold buffers from the tree
stage (HB4xp67, a weak cell) also ended up driving long nets, with slews up
to 540 ps at SS. A separate session on P9's database, with its own global
route, read the worst feedthrough hold path at +8.7 ps where the flow's stage
read -235 ps, so the two estimates disagree by more than the misses
themselves. The routed database and sign-off's extraction decide.

The next closure pass drives each SRAM clock pin from its own clock buffer
instead of loading a trunk, and keeps the HB cells to single-load hold
repair.

Full rerun from synthesis (P10)
-------------------------------

P10 ran the slice from synthesis with every fix above: SRAM rows on the M4
pin tracks, a clock buffer beside each SRAM clock pin, leaves of 20 sinks
within 20 um, and ``scan_en`` bounded by the shift period. The tree stage
ended clean (setup +0.54 ps after its repair, hold met within the 10 ps
margin with 2 hold buffers), and global routing then failed:

::

   M2              298879        178564           59.74%             3 /  0 / 10
   M4              319768        171578           53.66%             2 /  0 / 13
   M5              377874        123711           32.74%             0 /  2 /  7
   M6              274468        118024           43.00%             1 /  0 /  4
   Total          1684194        847281           50.31%             6 /  2 / 34
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed gcell but one lay in the 12 um strip above the SRAM block
(x 38 to 50 um, y 102 to 108 um), in horizontal wires of the input register
(``u_in``) and the broadcast feedthrough. The placer had packed that strip
to 70 to 77% of its area, against 35 to 65% in the logic east of the block.
The broadcast and its feedthrough cross the block there on M2 and M4, since
the SRAMs block those layers.

The same run showed the pins placed across the die edge: ``place_pin`` centers
the shape on its location, so every side pin reached 0.1 um past the outline
(``GRT-0036 Pin in_data[155] is outside die area``). The top's pins had the
same fault.

Fix
---

* The strips above and below the block carry partial placement blockages
  of 45% during global placement. A trial placement of P10's database with
  them brought the north strip from 60 to 73% down to 27 to 37%, and the
  cells went to the east half. The blockages are removed after global
  placement, since the detailed placer takes them as hard.
* Pins at both levels are placed half their length inside the edge, and the
  floorplan check fails on a pin shape that crosses the die edge. On P10's
  database it reported ``FAIL pins inside die: 1472 pin shapes cross the die
  edge``.
