Runs
====

Every run that decided something has a record in this folder. Setup is at
the slow corner (SS, 0.63 V, 100 C) in the functional mode, and hold at SS and
FF. Up to the clock tree the clocks are ideal and the parasitics estimated
from placement; later figures name their stage, and "sign-off" marks those of
``signoff``'s own extraction. The SRAM timing rests on typical-only Liberty
with a 10% derate, so every slack that involves an SRAM is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Cells, std cell area
   * - P1
     - slice
     - first slice RTL
     - placement
     - -58.5
     - -8,219
     - not read
     - not routed
     - not routed
     - 34,078 synthesized
   * - P2
     - slice
     - multiply-add before the rework
     - placement, repair
     - -4.6
     - -86
     - +12.0 / -0.1
     - not routed
     - not routed
     - 35,432, 4,998 um2
   * - P3
     - slice
     - multiply-add after the rework
     - placement, repair
     - +40.4
     - 0
     - +12.0 / 0.0
     - not routed
     - not routed
     - 33,909, 4,834 um2
   * - P4
     - slice
     - as P3
     - clock tree
     - failed (RSZ-0060 after 7,517 hold buffers)
     -
     -
     -
     -
     -
   * - T1
     - top
     - first top RTL, slice views from placement
     - placement, repair
     - -254.4
     - -385,000
     - +13.3 / +0.9
     - not routed
     - not routed
     - 29,057, 4,255 um2
   * - T3
     - top
     - datapath with admission rework
     - placement, repair
     - -275.7
     - -443,251
     - +13.3 / +0.7
     - not routed
     - not routed
     - 30,102, 4,405 um2

   * - P5
     - slice
     - commit ac062e9
     - placement, repair
     - +43.1
     - 0
     - +12.8 / +0.5
     - not routed
     - not routed
     - 34,036, 4,841 um2
   * - T4
     - top
     - commit ac062e9, AXI output stages, slice views from P5
     - placement, repair
     - -4.3
     - -10.5
     - +13.6 / +1.0
     - not routed
     - not routed
     - 30,455, 4,482 um2

   * - P6
     - slice
     - commit 393f8d0, final outline
     - clock tree
     - -109.5
     - not read
     - +7.3 (margin 10) / not read
     - 14 gcells (25% reserve)
     - not routed
     - 53.0% placed
   * - P7
     - slice
     - commit a3ef6da
     - global route
     - -95.6
     - -1,427
     - -84.2
     - 0
     - not routed
     - as P6
   * - P8
     - slice
     - commit e679d8e (frozen RTL)
     - global route
     - -292.1
     - -79,223
     - -294.5
     - 0
     - not routed
     - as P6
   * - P9
     - slice
     - as P8, leaves of 20 within 20 um
     - detailed route, failed (DRT-0255, SRAM row off the M4 tracks)
     - -305.3
     - -27,491
     - -235.3
     - 0
     - not routed
     - as P6
   * - P10
     - slice
     - as P8, SRAM clock buffers, rows on tracks
     - global route, failed (GRT-0116)
     - +0.5 after the tree
     - 0
     - within margin after the tree
     - 34 in 8 gcells
     - not routed
     - 57.3% after the tree
   * - T5
     - top
     - commit e679d8e, views of P6
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - own region 52.6%
   * - T6
     - top
     - as T5, views of P9 from global route
     - clock tree, trial
     - -184 before repair
     - not recorded
     - not recorded
     - not routed
     - not routed
     - as T5

   * - P11
     - slice
     - commit e679d8e (frozen RTL), strips held to 45%, pins inside the die
     - GDS, sign-off
     - -90.7 (sign-off, SS)
     - -8,909 (sign-off)
     - hold -10.3 / -63.3 (sign-off)
     - 0
     - 0 (sign-off drc and routing pass)
     - 54.2% placed, 5,555 um2 cells
   * - T7
     - top
     - commit e679d8e, slice views from P11's global route
     - global route, stopped
     - -38.1 after the tree
     - -1,326
     - within margin after the tree
     - over 10,000 gcells
     - not routed
     - own region 52.9%
   * - T8
     - top
     - as T7, rows cut 1 um, spine held to 20%
     - global route, stopped
     - -4.2 after the tree
     - -1,290
     - -0.3 after the tree
     - over 10,000 gcells (center)
     - not routed
     - as T7
   * - T9
     - top
     - as T8, trial fence of the staging logic
     - global placement, failed (GPL-0305)
     - -
     - -
     - -
     - -
     - -
     - -

Records:

* First synthesis: cells per level and unit, and the choice of
  ``GATHER_DWORDS``.
* Slice placement: runs P1 to P5.
* Top placement: runs T1 to T4.
* Slice clock tree: runs P4 to P6.
* Slice routing: runs P7 to P10, the slice's global and detailed routing.
* Slice routing and sign-off: run P11, the slice routed to GDS and signed off.
* Project checks on the routed slice: the project's own scripts on P11.
* Top routing: runs T7 to T11, the top's global routing and its center.
* RTL freeze: the freeze and the changes before and after it.

Pictures: ``xfb_slice_place.png`` (P5), ``xfb_place.png`` (T4) and
``xfb_slice_route.png`` (P11, routed).
