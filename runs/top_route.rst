Top routing (T7 to T14)
=======================

These runs take the top from synthesis to routing on the final outline. The
slice's timing views come from the slice's global route (P11) with
placement-estimated parasitics, so that the top could start while the slice
was in detailed routing. Sign-off reads the routed slice's views.

Placement (T7)
--------------

T7 placed the top's own region at 52.9%, the center at 62.1% and the spine
at 13.9%. The floorplan check passed all 49 of its checks, and the wires
across the center's edges were 1,512 (west), 981 (east), 262 (north) and 345
(south). After the tree the worst setup path ended on the enable of a
write-output clock gate, ``u_axi_wr/g_skid[1].u_cg/u_icg/ENA``, at -38.1 ps
(TNS -1,326 ps). Its enable comes from ``axi_wready``, a port with a 500 ps
budget, while the gate is clocked ahead of the registers.

Global routing congestion (T7)
------------------------------

Global routing of T7 was still removing overflow after 14 of its 30 extra
iterations, with 20,000 overflowed gcells in its report, and was stopped.
The report showed two causes.

* The outer slices' unused inputs (``ft_far_*`` at the die's ends and
  ``ft_near_*`` in the channels, 269 on the west slice alone) are tied to
  constants. With the rows cut 3 um around every slice, no row was left in
  the 3 um gaps at the die's ends or in the 5.6 um channels, so the placer
  put all the tie cells in the spine, and their wires climbed the gaps to
  pins up to 108 um high. The gaps have about 190 vertical tracks.
* The placer drew the register file (``u_regs/u_reg_file``) along the spine
  under the inner west slice, toward the AHB-Lite pins at the die's west end.
  Its wires overflowed the spine's 10.8 um of horizontal tracks, where every
  gcell over the slices has none.

Fix (T8)
--------

* The rows are cut 1 um around the slices, so that the tie cells can sit in
  the channels and gaps beside their pins.
* The spine under the slices carries a 20% partial blockage during global
  placement, except 40 um at each end where the AHB-Lite and scan pins are.
  As in the slice, the blockage is removed after global placement.

Global routing of T8
--------------------

With the ties beside their pins and the spine held, the overflow at the die's
ends and along the spine was gone from the report after five extra
iterations. What remained lay over the center's two middle SRAM columns
(x 350 to 430 um, at every height), in horizontal wires of ``axi_wdata``, the
staging write data and the SRAM read data. The placer had put the staging
logic (``u_stage``) between x 386 and 448 um, next to the east pin channel,
while the scheduler (``u_sched``) filled the west strip and the west pin
channel. The wires of the four SRAMs whose pins face the west channel then
cross the middle columns, where M6 is the only horizontal layer.

Trial fence (T9)
----------------

T9 fenced the staging logic into the two pin channels with an exclusive
region, on a copy of T8's floorplan. Global placement diverged after 695
iterations:

::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The region's two boxes are 80 um apart, and the placer reported the region's
area as 11,471 um2 with 5,326 um2 of it fixed, which suggests that it took
the boxes' bounding box, SRAM columns included. The center's floorplan is the
next work at the top: the pin channels and the logic that serves each SRAM
must be brought together, by the SRAMs' order and orientation or by a read
and write path that is split per channel.

Read and merge selects per channel (T10, T11)
---------------------------------------------

A global route of T8's placement with two rip-up passes (60,553 units of
overflow, M2, M4 and M6 only) named the nets in the overflowed gcells. The
SRAM read data (``u_stage/bank_rdata``) appeared 41,270 times and the merge's
buffered slice data 27,990 times. The synthesized read select had combined
the banks of both pin channels in each gate (bit 5, for example, in
``AO222`` of banks 6, 4 and 1, ``AO22`` of banks 2 and 0, and so on), so every
bit crossed the middle SRAM columns up to three times. The merge's four-way
select did the same with the two sides' slices.

The read select of each pin channel and the select of each side's two slices
are now units of their own, which hierarchical synthesis keeps, and each pin
channel holds the four banks that its select combines (banks 0 to 3 west,
4 to 7 east). The same probe, on 3_place.odb of each run:

.. list-table::
   :header-rows: 1

   * - Run
     - Center
     - Overflow after 2 passes
     - Overflow at the end
     - Wire length (um)
   * - T8
     - 14 um end strips, 20 um channels, 14 um between the pairs
     - 60,553
     - stopped
     - 786,942 (2 passes)
   * - T10
     - as T8, selects per channel
     - 1,126
     - 0 after 14 passes
     - 649,603
   * - T11
     - 8 um end strips, 25.7 um between the pairs
     - 1,385
     - 0 after 13 passes
     - 744,649

T10 keeps the T8 widths and has the shorter wires, so it goes on to the clock
tree. Its remaining early overflow lay over the east SRAM pair's west column
(channel read buses) and, across the east slices, on two repeater chains of
``scan_out[17]`` and ``scan_out[18]``: their buffers were legalized into the
channels between the slices, where the wire between them must leave the
channel to cross. The final passes routed them round through the spine.

Clock tree and hold (T10, T12, T14)
-----------------------------------

The register tree of the top is balanced to the slices' clock pins, whose
views carry the slices' own insertion delay, so its root passes 21 delay
buffers (about 330 ps at the fast corner). Its gated branches come out
early and the leaves in the east SRAM channel late. Before any repair, the
worst hold path at the fast corner ran from ``u_stage/hold_data[199]``,
clocked at 430 ps through its clock gate, to the write data of bank 6,
clocked at 640 ps:

::

   clkbuf_3_3__f_clk_regs/Y (BUFx24_ASAP7_75t_L)    472.08
   clkbuf_sram_6/A  slew 411.22   delay 132.10      604.34
   clkbuf_sram_6/Y (BUFx12f_ASAP7_75t_L)            637.90
   ...
   -209.42   slack (VIOLATED)

The flow's SRAM clock buffer stood at the SRAM pin, on a shared net whose
driver stood 136 to 153 um away at the center's west side (probe T12). The
buffer now stands beside the register leaf that feeds it, which saves its
input the 400 ps slew, though the branch is no earlier (the same probe then
read -193.7 ps). In T10, hold repair after the tree found 5,202 endpoints and
ran 45 minutes into 5,560 iterations, with 5.4 ns of hold TNS and -76.3 ps
left on SRAM control inputs (``we_in``, ``addr_in``), whose setup paths at the
slow corner have no room for delay. It was stopped, and the top now repairs
setup only, after the tree and after global routing, so that this pass
reaches GDS. Hold at the top goes to the clock tree's closure: the tree's
skew, not buffers, is the cause.

T14 after the tree: setup -51.9 ps at ``u_axi_wr/u_out_cg/u_icg/ENA``, the W
output register's clock gate, whose enable depends on ``axi_wready`` (the
same kind of path as the skid gates before commit 16a224d). Global routing
of T14 after the tree had no overflow on any layer, with 739,546 um of wire,
in 5 minutes 22 seconds.
