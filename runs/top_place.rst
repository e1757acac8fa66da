Top placement
=============

The top was placed on its 709.7 x 121.5 um outline with the four slices as
macros (views from the placed slice), the eight staging SRAMs in a 2 x 4
array in the center with 20 um pin channels, and a 10.8 um spine.

T1 to T3
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - WNS placed / repaired (ps)
     - Hold SS / FF (ps)
     - Center, spine, own region utilization
   * - T1
     - before the slice's clock tree
     - -339.0 / -254.4
     - -224 / -101 before repair, +13.3 / +0.9 after
     - not measured
   * - T2
     - after the slice's clock tree
     - -345.4 / -258.0
     - +13.3 / +0.9
     - 61.6%, 11.9%, 53.1%
   * - T3
     - after the slice's clock tree, newer datapath
     - -405.2 / -275.7
     - +13.3 / +0.7
     - 62.1%, 12.8%, 53.7%

The slice views taken before its clock tree had a 321 fF clock pin and a
-116 ps clock-to-output, so the top added hold buffers that broke setup in
T1. Views are now written after the tree, one corner a session.

Every failing path of T3 starts at the ``axi_wready`` input, which has a
500 ps input delay. A path count of the 2,210 failing endpoints::

   2112   -275.7  axi_wready -> u_stage/g_bank[*].u_sram/u_ram
      1   -250.9  axi_wready -> u_attr_in/attr_ready
      4   -245.1  axi_wready -> u_stage/readable[*]
      8   -243.5  axi_wready -> u_attr_in/w_busy[*]
     32   -205.3  axi_wready -> u_stage/read_ptr[*]
     22    -41.7  axi_wready -> u_sched/stage_count[*]
      5     -2.6  axi_awready -> u_axi_wr/g_req[*].addr_q[*]

The W handshake flows through the write master's fetch logic into the
staging pointers and the write data of all eight SRAMs, about 25 gates after
a port that leaves 420 ps. No flow setting can fix that. The fix is in the
RTL: the W and AW outputs get a two-entry output stage, so that the ready
inputs only select and enable those registers, and the handshake reaches the
staging, the scheduler and the admission counts one cycle later.

T4: AXI output stages
---------------------

The W output got an output register with two skid entries and the AW
output one skid entry, so that ``axi_wready`` and ``axi_awready`` drive only
those registers' selects and enables (3 and 2 gates), and the handshakes
reach the staging, the scheduler and the admission counts one cycle later.
The slice's views come from P5.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - SLVT share
   * - T3
     - -275.7
     - -443,251
     - +13.3 / +0.7
     - 15.6%
   * - T4
     - -4.3
     - -10.5
     - +13.6 / +1.0
     - 13.7%

The worst path of T4 runs from the write master's order queue head to the
write data of a staging SRAM::

  Startpoint: u_axi_wr/order_head[0]$_SDFFE_PN0P_
  Endpoint: u_stage/g_bank[0].u_sram/u_ram
                                -4.3   slack (VIOLATED)

The floorplan check on T4 passes all 40 of its checks: the top's own region
is 53.9% full, the center 62.1% and the spine 13.8%. The wires across the
center's edges are 1,581 (west), 1,001 (east), 262 (north) and 345 (south).

The wire counts across the center's edges in T3 are 1,570 (west), 973
(east), 262 (north) and 345 (south). The placer's congestion estimate marks
about 44% of tiles, mostly over the slices, where only M7 is free for the
top's signals. Global routing has not run yet.
