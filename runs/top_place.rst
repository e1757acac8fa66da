Top placement
=============

The top was placed on its trial outline of 709.7 x 121.5 um with the four
slices as macros (views from the placed slice), the eight staging SRAMs in a
2 x 4 array in the center with 20 um pin channels, and a 10.8 um spine.
Every figure is the flow's own, after placement and repair at SS for setup.

===  ========================================  ==========================  =============  =================  =========================
Run  Change                                    WNS placed / repaired (ps)  TNS (ps)       Hold SS / FF (ps)  Center, spine, own region
===  ========================================  ==========================  =============  =================  =========================
T1   slice views from before the slice's tree  -339.0 / -254.4             -385,000       +13.3 / +0.9       not measured
T2   slice views from after the slice's tree   -345.4 / -258.0             not recorded   +13.3 / +0.9       61.6%, 11.9%, 53.1%
T3   as T2, newer datapath                     -405.2 / -275.7             -443,251       +13.3 / +0.7       62.1%, 12.8%, 53.7%
T4   AXI output stages, views from P5          repaired -4.3               -10.5          +13.6 / +1.0       62.1%, 13.8%, 53.9%
===  ========================================  ==========================  =============  =================  =========================

The slice views taken before the slice's clock tree had a 321 fF clock pin
and a -116 ps clock-to-output, so the top added hold buffers that broke
setup in T1 (-224 ps and -101 ps of hold before repair). Views are now
written after the tree, one corner a session.

Every failing path of T3 starts at the ``axi_wready`` input, which has a
500 ps input delay. A count of the 2,210 failing endpoints by path:

::

   2112   -275.7  axi_wready -> u_stage/g_bank[*].u_sram/u_ram
      4   -245.1  axi_wready -> u_stage/readable[*]
     32   -205.3  axi_wready -> u_stage/read_ptr[*]
     22    -41.7  axi_wready -> u_sched/stage_count[*]

The W handshake flowed through the write master's fetch logic into the
staging pointers and the write data of all eight SRAMs, about 25 gates after
a port that leaves 420 ps, which no flow setting can fix. In T4 the W output
has an output register with two skid entries and the AW output one skid
entry, so that ``axi_wready`` and ``axi_awready`` drive only those
registers' selects and enables (3 and 2 gates). The handshakes reach the
staging, the scheduler and the admission counts one cycle later. The SLVT
share went from 15.6% in T3 to 13.7% in T4.

The worst path of T4 runs from the write master's order queue head to the
write data of a staging SRAM:

::

  Startpoint: u_axi_wr/order_head[0]$_SDFFE_PN0P_
  Endpoint: u_stage/g_bank[0].u_sram/u_ram
                                -4.3   slack (VIOLATED)

The floorplan check on T4 passes all 40 of its checks. The wires across the
center's edges are 1,581 (west), 1,001 (east), 262 (north) and 345 (south).
The placer's congestion estimate marked about 44% of tiles in T3, mostly
over the slices, where only M7 is free for the top's signals. Global routing
was not run on these placements.
