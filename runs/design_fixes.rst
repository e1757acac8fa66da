Design fixes for one layout (F2 to F4, t1, T30 to T32)
======================================================

Three faults of the RTL were found at the ports after the layouts of T27
and P16fx: an AHB-Lite transfer taken at the first edge after ``hresetn``
rises was answered OKAY and lost, the admission lost W cycles wherever L
was 22 or more and let a few vertices leave after 25 cycles, and a slice
built with ``GATHER_DWORDS`` below 8 put zeros on W. The bench runs that
show each fault were written from the specification, apart from the RTL
changes, and each fails on the unmended RTL (commit ``ec2bd1c``).

Bench runs before and after
---------------------------

``make sim`` and the targets beside it, on the unmended RTL and on the
mended RTL of this record's commit:

==========================================  ===============================================  ==========================
Run                                         Unmended (``ec2bd1c``)                           Mended
==========================================  ===============================================  ==========================
``reset_fabric``, ``reset_both``            12 of 12 accesses at E2 answered OKAY and lost   12 of 12 served, none lost
``throughput``, views 2 and 3               13 cycles a triangle, 384 W beats in 416 cycles  12 cycles a triangle, 384 in 384
``throughput``, four other full-rate sets   896/928, 512/544, 528/560, 912/1008              896/896, 512/512, 528/528, 912/912
``latency``, 0xD and 0xE at 24, 0xF at 20   25 cycles                                        24 cycles (``latency_cycles`` 24)
``make sim-latency-sweep`` (3,600 sets)     worst 25, 3 over 24                              worst 24, none over
``make sim-gather4``                        W carries zeros from the first beat              both runs pass (window 2,976 beats in 5,456 cycles)
==========================================  ===============================================  ==========================

AHB-Lite slave
--------------

The slave's reset passes two ``hclk`` flip-flops (``u_rst_fabric``), so
at E2, the first edge at which an AHB-Lite master may have its first
address phase sampled, the slave was still in its reset branch. It now
takes an address phase that it samples in reset, holds it with
``ahb_hreadyout`` at 0 and serves it when its reset ends. The release of
the slave's reset straight from the pin was not taken: the raw
``hresetn`` would reach the slave's flops and clock-gate enables, where
the sign-off's reset crossing allows a raw reset only into a
synchronizer, and an asynchronous release near an edge would reach
synchronous-reset flops inside their setup window. The other ports have
no such window: ``attr_ready`` rises at least three cycles after the
slices leave their reset, the AXI4 master owes nothing after its reset,
and the configuration path reaches an outer slice nine ``clk`` cycles
after its reset ends at the earliest.

Admission
---------

The room check (``prim_check``) now compares the W count of its own cycle
with the limit ``24 - X``; before, ``attr_ready`` was registered from the
count of the cycle before and the check came a cycle after the first beat,
so a primitive was let in only with ``w_busy`` at most 21 and every
primitive with ``L`` of 22 or more lost ``L - 21`` cycles. The room is
precomputed a cycle ahead, so ``attr_ready`` stays a register output. The
charge ``T`` gains the outer slice's start-up and restart: ``P S + 6 + G``
with an outer view, and ``P K + 6 + G`` with one buffer where an outer
view's record opens the next primitive's first line; the lead ``L`` adds 4
when the lowest view is outer and ``P + 2`` when any outer view is enabled.
An outer slice's command and status each pass one register in the inner
slice, so its status shows the next primitive 7 cycles after its last
command, not 5: with views 0x5, buffers 0 and 1 (8- and 16-dword records
at offset 4) and points of 16-dword vertices, a scheduler cut to ``T = N``
still takes 11 cycles a primitive. The interface specification's full-rate
rule therefore gains ``N >= S + 6 + G``, and the ``throughput`` run holds a
stream at that term's edge. A primitive's charge first shows in the counts
two cycles after its first beat is accepted, and ``attr_ready`` compares
the counts of its own cycle (interface specification, section
"Admission"). The ``latency`` run also checks the cycles in which the
admission rule lets in the second and third primitive from idle.

Gather width
------------

Below 8 dwords the slice's gather takes two cycles a beat, and a command
in the next cycle lost the earlier beat, so W carried zeros. The scheduler
now holds a command for a cycle when its slice, as the slice sees its
command arrive, took a command in the cycle before; commands to other
slices go meanwhile. The direct path to the inner slices waits 3 cycles
instead of 2 after an outer command, and the admission terms count each
primitive's command cycles (``E``) and scale the others by ``P = 2``. At 8
dwords ``P`` is 1 and the scheduler is proved equal to the unmended one
(eqy, 861 partitions). Widths 4 to 7 pass the ``workload``, ``buffers`` and
``gather4`` runs, and ``make sim-gather4`` is in CI. The W channel does not
reach one beat a cycle below 8 dwords: a four-view triangle of 16-dword
vertices takes 44 cycles and the best stream two beats in three cycles,
because one view's replica comes from one slice and replicas leave in API
order. The requirements' full rate at 4 dwords with four views is
therefore not met (open item ``gather4_full_rate``).

Layout
------

The slice's logic is that of ``ec2bd1c`` in every slice run below, and the
top's RTL that of the run's commit.

Slice
~~~~~

F2 is the slice from a clean clone of ``ec2bd1c`` (``make -f flow/flow.mk
finish-slice FLOW_CORES=14``): the width from ``xfb_pkg``, whose logic is
that of the width of 8, and the setup repair after the wire buffers of
P21. Its stages repeat P21 to global routing exactly: -8.77 ps (-9.38 ps
in all), no overflow. F3 is F2 with two free sites instead of one on each
side of the gather crossbar's multiplexer cells (commit ``4dba975``, clean
clone, 10 threads), with the routing repair of ``5c94396`` copied in during
its detailed route. Its global route ends at +0.73 ps with no overflow
(510,303 um of wire, as P20). Router markers after each pass:

::

   F1: 29,702 14,696 15,843 4,515 2,373 1,535 971 816 677 495 242 180 148 122 106 37 24 24 18 18 ...
   F2: 30,147 14,706 16,518 5,529 3,099 2,023 1,250 971 742 593 347 254 208 195 177 177 181 181 176
       160 150 150 158 158 149 149 147 115 109 88 65 48 46 90
   F3: 30,672 15,530 16,802 5,090 2,458 1,787 1,345 962 712 519 293 153 127 75 72 64 11 11 11
       4 2 2 1 1 1 1 1 1 1 1 0

F2's markers after 33 passes lay in the crossbar at x 70 to 82 um, y 47 to
53 um, and at x 92 to 98 um, y 30 to 33 um, just east of the columns of
M2-to-M5 via stacks under the M5 straps, 39 of the last 82 on M2. Its
routing repair then moved cells for 90 markers and routed their nets
again, which started from 3,784 markers and held 380 after 12 passes and 2
hours, when the landing stopped it. The repair now moves cells only for up
to 20 markers (``5c94396``). F3's markers sat in the same places until pass
16, and its route reached no marker after 31 passes in 3 h 11 min (peak
19.2 GB). The flavour swaps then took setup at SS from -11.9 to +16.1 ps on
the route's extraction (274 swaps).

F3's full sign-off (``signoff run signoff/xfb_slice.toml -j 6``, run f3,
and run f3rec with ``--record`` on this tree) passes routing, DRC, LVS,
equivalence, the RTL match, gate-level simulation, power, IR drop, clocks,
electrical and the SDC checks. Setup at SS is met (+9.3 ps). Hold at FF
misses by 4.1 ps on 5 of 11,790 endpoints (9.8 ps in all): ``scan_in[1]``
to ``u_vstore/g_row[3].row[230]`` SI and four scan links between vertex-store
row registers (-2.4 to -0.5 ps), in both modes. It places at 58.1%
(5,581 um2 of cells and 2,809 um2 of SRAMs on 14,589 um2), with 32,877
cells after synthesis and 36,822 placed, 433,415 um of wire, 27.74 mW on
the workload and a drop of 2.88 mV on VDD and 2.69 mV on VSS (0.46% and
0.43% of 0.63 V). F3 is the recorded slice (``runs/signoff.csv``).

F4 was F3 from its clock tree with global routing keeping half of M2's
tracks and 40% of M3's (``6ca5d96``): no overflow, 22% less demand on M2
and 8% more wire (552,471 um), and +0.6 ps after its repair. It was
stopped before detailed routing once F3 had converged, so the setting
stays in the configuration untried by a route.

Top
~~~

Every top run here is a trial on slice views that ORFS writes from a
slice's clock-tree stage (``make -f flow/flow.mk abstract-slice
SLICE_ABSTRACT_SOURCE=4_cts``), on 4 threads unless said.

* t1 (``deaee32``, the AHB-Lite mend alone, F2's views): global route at
  -14.0 ps setup and +15.2 ps hold with no overflow; its route held two M2
  spacing markers at the east edge of staging SRAM ``u_stage/g_bank[4]``,
  which the routing repair could not move, as in T29.
* T30 (``ac2ac4b``, with the admission mend, F2's views, 8 threads): routed
  with no marker, but -205.1 ps of setup at SS after the flavour swaps
  (910 endpoints, -38.2 ns in all). 834 of them, 94% of the total, end at
  the staging SRAMs' ``wd_in`` pins, behind one write-data select shared by
  all eight banks that depended on the AXI4 read request; 29 at
  ``u_sched/lead_table``, a table of the admission mend 23 levels deep; 25
  from ``u_slice1/stat_vcount`` into the scheduler, which sits 392 um of
  wire away from the slice's pins.
* T31 (``42eb46e``: each staging bank's write data selected by registers
  alone, proved equal by ``stage_write``; F3's views): after the clock-tree
  repair -101.5 ps on 840 endpoints (T30: -40.5 ps on 185), the SRAM pins
  down to 58 endpoints, but the scheduler's configuration tables, the
  register file's decode and the slice-status paths worse. Its global route
  ran all 30 extra iterations with overflow in the center (x 350 to 450
  um, the staging SRAMs and their 2,048 new multiplexers), and it was
  stopped there.
* T32 (``970717f``: the scheduler's configuration tables and room over two
  register stages with the settle check and proof ``sched_settle``, command
  fields without the slice status, the register file's enables from each
  register's select; F3's views): the clock-tree repair ends at +0.2 ps
  with no failing endpoint (start -196.5 ps on 534). Its global route still
  held overflow in the center in its extra iterations when the session
  ended, and its databases were lost with the machine, so it has no result.

The top is therefore not laid out on this RTL. What stands in its way is
the center's congestion from the staging banks' own write selects, and the
late slice status into the scheduler, which the placement must bring
within reach of the slices' pins.
