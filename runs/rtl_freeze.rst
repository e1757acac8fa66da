RTL freeze
==========

The RTL is frozen at commit ``e679d8e``. A later RTL change needs a reason
from a report, a review or a failing test, and the bench's coverage runs in
continuous integration from the freeze on.

Changes before the freeze
-------------------------

The first clock trees and global routes of the slice called for three
changes, each of which passed the bench unchanged (12 of 12 runs):

* ``393f8d0`` moves the last stage of the top's slice reset pipeline into
  the slice, because in P5's clock tree the reset port reached the clock
  gates' enables through one OR gate and missed the gating check by up to
  183 ps (record "Slice placement and clock tree").
* ``a3ef6da`` loads the feedthrough read bus every cycle instead of behind a
  clock gate, whose enable came from the port ``ft_far_out_valid`` and
  missed setup by 109.5 ps in P6.
* ``e679d8e`` loads the configuration banks, the outer slice's
  configuration copy and the input register by enable instead of through
  port-driven clock gates, which missed by 96 ps on ``cfg_valid`` and
  ``cfg_addr`` after P7's global routing (record "Slice routing").

Outline
-------

The final outline comes from run P5's placed area at 53% utilization (plan,
section "Final outline"). The slice is 135.192 x 110 um and the top
783.624 x 121.5 um. The frozen RTL places at 54.2% of the slice's core in
run P11 (``check_floorplan`` on its ``3_place.odb``), 1.2 points above the
figure that the outline was derived from, because the load enables of
``e679d8e`` added cells after the derivation. The outline has not been
derived again, and the difference stands as an open item.

Changes after the freeze
------------------------

* ``16a224d`` splits the staging read select into one unit per SRAM pin
  channel and the merge's bus select into one unit per side of the center
  (``xfb_select_or``), so that synthesis keeps each channel's banks and each
  side's slices together. In T8's global route the read data and merge nets
  made up most of the 60,553 units of overflow over the center's middle SRAM
  columns (record "Top routing").
* ``16a224d`` also gives the W skid entries' clock gates the stalled-case
  load as enable, which no longer depends on ``axi_wready``. The enable from
  the port had missed the gating check by 38.1 ps in T7 and 4.2 ps in T8.
* ``e89109b`` holds the gather crossbar's row and word selects one-hot in
  the lane registers, decoded in the command cycle, so that the AND-OR
  crossbar starts from registers. At P13's sign-off the worst setup paths
  at SS (-72.5 ps, P11 -90.7 ps) ran from ``u_gather/lane_word`` through
  about 0.45 ns of select decode into the AND-OR tree.
* ``e89109b`` also turns the input FIFO's read pointer into a one-hot read
  select with one copy for each 64-bit word of the head multiplexer. At
  P13's sign-off the SRAM write data met setup by only 30 ps at SS, always
  from ``u_in/read_pointer``, and the SRAM clock pins are now clocked 55 ps
  early for their hold.
* ``b9e95ef`` joins a line in the merge register and removes the join
  stage, because ``+test=latency_views03`` failed at 25 cycles against 24.

The two slice changes add 85 flops (5,610 to 5,695 in the synthesized
netlist, about 31 um2 placed). Placed on SS with ideal clocks, on the same
flow:

====================================  ==========  ================
Worst setup slack (ps)                Frozen RTL  After the change
====================================  ==========  ================
Crossbar into ``beat_data``           +134.4      +267.2
Command cycle into the lane selects   +137.5      +112.8
SRAM ``wd_in``                        +239.1      +409.5
Utilization                           54.18%      54.37%
====================================  ==========  ================

A full 48-way one-hot select for each lane was placed as well and not kept,
because it left the command cycle at +35.4 ps and added 328 flops (55.04%).

On the frozen merge, views 0 and 3 into one buffer of a 1-dword record
missed the latency bound:

::

   MISMATCH phase 0: vertex latency 25 cycles, limit 24
   MISMATCH phase 1: vertex latency 25 cycles, limit 24

View 0's first W beat holds the triangle's six records, the last of them
view 3's record of vertex 2. Slice 3's status, command and read bus each
pass one more feedthrough register, so its part of the beat reaches the
merge four cycles after view 0's part, and the merge then held a join
register ahead of the W output register. The merge register now ORs a slot
that continues an open line into the line itself. The join register, its
clock gate and two control flops are removed (about 260 flops fewer). A
scratch sweep of 1,460 configurations found 187 at 25 cycles before the
change and none above 24 after it.

==================================================  ==========  ==========
Figure                                              Before      After
==================================================  ==========  ==========
``latency_views03_cycles``                          25          24
``latency_cycles``                                  22          21
``tri4_cycles``, ``tri2_cycles``, ``tri1_cycles``   24, 12, 12  24, 12, 12
Bench runs                                          12 of 12    12 of 12
==================================================  ==========  ==========

``make sim-latency-views03`` passes after the change. The top's synthesis
and timing of the new merge path have not been run.
