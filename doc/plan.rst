Haven-XFB design plan
=====================

Haven-XFB is the multiview stream-out unit of a GPU geometry engine. It takes
vertex attribute beats from the geometry engine, makes one transformed copy of
every vertex for each of up to four views, formats the copies into up to four
stream-out buffers and writes them to memory over AXI4 in API order. It is
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as two
hardened levels. The slice ``xfb_slice`` serves one view and is placed four
times (``u_slice0`` to ``u_slice3``, where ``u_sliceN`` serves view N). The
top ``xfb`` holds the input, the scheduler, the merge, the staging store, the
AXI4 write master and the registers, and places the slices.

What you see at the ports and registers is specified in the Haven-XFB
interface specification. This plan gives the structure behind it and derives
its sizes, budgets and margins. Figures marked (est.) are estimates. They rest
on the plan's cell counts or on SRAM models with typical-only timing, and
are replaced by measured figures at the first synthesis and at RTL freeze.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 7 45 22 12

   * - Unit
     - Level
     - Job
     - Main state
     - Cells (est.)
   * - ``xfb_attr_in``
     - top
     - Input register, sideband check, broadcast to the slices, credits
     - two beats
     - 1,500
   * - ``xfb_sched``
     - top
     - Admission, overflow, write offsets, replica order, emit and AW
       commands
     - offsets, sizes, counters
     - 3,500
   * - ``xfb_merge``
     - top
     - Merge of the four read buses, joining and closing of beats, strobes
     - a partial beat
     - 3,500
   * - ``xfb_stage``
     - top
     - Staging store, even and odd bank of each buffer, pointers, bank
       conflicts
     - 8 SRAMs of 64x256
     - 2,000
   * - ``xfb_axi_wr``
     - top
     - AW queue, W from staging or bypass, B tracking
     - AW queue of 32
     - 2,500
   * - ``xfb_regs``
     - top
     - AHB-Lite slave on ``hclk``, handshake into the core domain, register
       file
     - configuration, status
     - 4,000
   * - ``xfb_slice_in``
     - slice
     - Input buffer of 8 beats, vertex assembly, broadcast feedthrough
     - 8 beats
     - 4,500
   * - ``xfb_fma``
     - slice
     - FP32 fused multiply-add on x and the viewport index, four stages
     -
     - 4,000
   * - ``xfb_vstore``
     - slice
     - Vertex store, store port arbitration, primitive register
     - 4 SRAMs of 256x64, 48 dwords
     - 5,000
   * - ``xfb_gather``
     - slice
     - Gather crossbar of ``GATHER_DWORDS`` lanes, packing and alignment
     -
     - 6,000
   * - ``xfb_slice_out``
     - slice
     - Emit sequencer, read-bus register, feedthrough of the outer read bus
     -
     - 1,500
   * - ``xfb_slice_regs``
     - slice
     - View offset, viewport index, layouts, the ``cfg_`` port
     -
     - 2,000

The slice comes to about 23,000 cells and the top to about 17,000 of its own.
Every macro and special cell sits behind a wrapper: ``xfb_sram_256x64``,
``xfb_sram_64x256``, ``xfb_clock_gate`` (an ASAP7 ICG with its test enable on
``scan_en``), ``xfb_sync`` and ``xfb_reset_sync``.

``GATHER_DWORDS`` sets the gather width. It is 8 dwords a cycle, set in the
package ``xfb_pkg`` and never overridden at instantiation, and any other
value stops elaboration of ``xfb_gather``. A slice therefore gathers one
beat a cycle and takes a command in every cycle, which the scheduler's
command timing and admission terms assume.

Pipeline and latency
--------------------

A vertex enters as one or two 256-bit beats. The top registers each beat at
the north pins and broadcasts it to the slices. Each slice replaces clip-space
x by x + offset * w in its multiply-add, writes the viewport index and stores
the copy, one beat a row, in its vertex store. Before its turn a slice loads
the primitive's vertices into its primitive register, and a row written while
the register holds that primitive is captured there directly. The scheduler
walks primitives, views and buffers in API order and sends each slice one
command a beat. The slice gathers the beat from the primitive register and
drives it on its read bus. The top merges the read buses, joining beats shared
by two replicas of one burst in the same register, stages the beats and
drives them on W.

The table follows the first beat of a vertex for view 0 from the cycle in
which it is accepted (cycle 0), with no wait anywhere, as the bench's
``latency`` run shows it for the first triangle of a stream.

.. list-table::
   :header-rows: 1
   :widths: 70 10 20

   * - Stage
     - Cycles
     - Valid in cycle
   * - Attribute input register
     - 1
     - 1
   * - Broadcast register (``in_`` at the slice port)
     - 1
     - 2
   * - Slice input register
     - 1
     - 3
   * - Multiply-add and viewport index
     - 3
     - 6
   * - Store write, captured in the primitive register
     - 1
     - 7
   * - Second beat of the vertex captured
     - 1
     - 8
   * - ``stat_vcount`` at the slice port, scheduler issue
     - 1
     - 9
   * - Command register in the top (``cmd_`` at the slice port)
     - 1
     - 10
   * - Slice command register
     - 1
     - 11
   * - Gather, two stages
     - 2
     - 13
   * - Read-bus register (``out_`` at the slice port, read by the merge)
     - 1
     - 14
   * - Merge register, which also joins the parts of a line
     - 1
     - 15
   * - W output register through the staging bypass (``axi_wvalid``)
     - 1
     - 16

The 16 cycles are the start-up of the interface specification's admission
rule: L is 14 plus the cycles that W waits for vertices or for outer slices,
and a primitive that finds the unit idle leaves in L + 2. An outer view's
first beat leaves 4 cycles later, after the broadcast, the status and the
read bus have each passed the inner slice's feedthrough. The admission rule
lets a primitive in only while W can take its first beat within 24 cycles,
so every stage added on this path during timing closure raises L and costs
throughput in the configurations whose L then exceeds 22.

View 0 is always an inner slice. An outer slice's broadcast, status,
commands and read bus each pass one feedthrough register in the inner slice.
The scheduler issues an outer slice's commands two cycles earlier, so that
the read-bus beats of all slices reach the merge in issue order.

Store port and throughput
-------------------------

Each slice's vertex store has one port. A 16-dword vertex costs it two writes,
and up to two reads when the primitive is loaded into the primitive register,
whatever the number of buffers. A triangle of 16-dword vertices therefore
costs each slice up to 12 store cycles. Emission runs from the primitive
register and does not use the port, and input beats wait in the slice's input
buffer for a free port cycle.

For triangles of 16-dword vertices into one buffer with a 16-dword record:

.. list-table::
   :header-rows: 1

   * - Views
     - Store cycles a triangle, each slice
     - W beats a triangle
     - Cycles a triangle
     - Store port busy
     - W rate
   * - 4
     - 12
     - 24
     - 24
     - 50%
     - 1
   * - 3
     - 12
     - 18
     - 18
     - 67%
     - 1
   * - 2
     - 12
     - 12
     - 12
     - 100%
     - 1
   * - 1
     - 12
     - 6
     - 12
     - 100%
     - 1/2

In general a primitive of B input beats and N W beats takes max(N, 2B)
cycles, so the W rate is N / max(N, 2B). N counts whole beats, including the
partial first and last beat of each burst. The W channel runs at full rate
when N is at least 2B. With one buffer that means views x record dwords of at
least 32 for 16-dword vertices and at least 16 for 8-dword vertices, with
partial beats rounding N up. The rates for 16-dword triangles into one buffer,
with the record alignment carried from primitive to primitive:

.. list-table::
   :header-rows: 1

   * - Record dwords
     - 1 view
     - 2 views
     - 3 views
     - 4 views
   * - 4
     - 2/12
     - 3/12
     - 5/12
     - 6/12
   * - 8
     - 3/12
     - 6/12
     - 9/12
     - 1
   * - 12
     - 5/12
     - 9/12
     - 1 (14 beats)
     - 1 (18 beats)
   * - 16
     - 6/12
     - 1
     - 1
     - 1

Each entry is W beats per cycle. Two views with a 12-dword record give 9
beats in 12 cycles (0.75), and four views reach full rate with a 12-dword
record.

Admission
---------

The input holds back the next primitive at a primitive boundary while the
unit could not meet the 24-cycle latency. You find the exact rule in the
interface specification (section Admission). It keeps two counts that fall by
one each cycle: ``w_busy``, the cycles until W can take the first beat of a
primitive accepted now, set to max(``w_busy``, L) + T when a primitive is
checked, and ``port_busy``, the store cycles still owed, which grows by 2B.
L is the start-up latency of the primitive (14 cycles for 16-dword vertices
with a 16-dword record and views 0 and 1 only, 17 with four views) and T its
W cycles, at least its beats, the reload of its busiest slice and, while
an outer view is enabled, the restart of each slice.
A primitive is accepted only while ``w_busy`` is at most 24 less the trail X
of its later vertices (0 for 16-dword vertices) and ``port_busy`` is at most
7, both read in the cycle in which its first beat would be accepted.

``w_busy`` bounds the wait for W and so the latency. ``port_busy`` bounds
the store backlog that a new primitive finds. A new primitive's first beat
needs 7 cycles to reach the store (three registers and the multiply-add), so
with at most 7 store cycles owed it finds the port free. The streams below
are phases of the bench's ``latency`` run, with 16-dword vertices, one
buffer at a line-aligned offset and the input offering a beat in every
cycle. Each starts from idle. A triangle's ``w_busy``
and ``port_busy`` are the counts of the cycle in which its first beat is
accepted, and its latency runs from that cycle to its first view-0 W beat.

Four views, 16-dword record (24 W beats, 12 store cycles a triangle):

.. list-table::
   :header-rows: 1

   * - Triangle
     - Accepted in cycle
     - ``w_busy``
     - ``port_busy``
     - First view-0 W beat
     - Latency
   * - 1
     - 0
     - 0
     - 0
     - 16
     - 16
   * - 2
     - 19
     - 24
     - 0
     - 42
     - 23
   * - 3
     - 43
     - 24
     - 0
     - 66
     - 23
   * - 4
     - 67
     - 24
     - 0
     - 90
     - 23

Triangle 1 enters in cycles 0 to 5, and ``attr_ready`` then stays low at the
boundary until ``w_busy`` has fallen to 24 in cycle 19. W is busy from cycle
16 on. Triangle 1 starts its view-0 beats on the direct command path, and
where view 2 takes over, the delayed path leaves two W cycles empty, so
triangle 2 follows from cycle 42 and every later triangle 24 cycles after
the one before. The latency is 23, one cycle inside what ``w_busy`` allows,
because L provides for three empty cycles. A fixed threshold on the W backlog
cannot do both: at 8 beats W idles for 8 cycles of every triangle (32
cycles a triangle), and at 24 beats the second triangle from idle waits 34
cycles.

Two views, 16-dword record (12 W beats, 12 store cycles):

.. list-table::
   :header-rows: 1

   * - Triangle
     - Accepted in cycle
     - ``w_busy``
     - ``port_busy``
     - First view-0 W beat
     - Latency
   * - 1
     - 0
     - 0
     - 0
     - 16
     - 16
   * - 2
     - 7
     - 21
     - 7
     - 28
     - 21
   * - 3
     - 19
     - 21
     - 7
     - 40
     - 21
   * - 4
     - 31
     - 21
     - 7
     - 52
     - 21

``port_busy`` admits a triangle every 12 cycles and sets the pace. W is busy
in every cycle from cycle 16 on, and the store port is busy in every cycle.
A slice loads the next primitive while the other view emits.

One view, 16-dword record (6 W beats, 12 store cycles):

.. list-table::
   :header-rows: 1

   * - Triangle
     - Accepted in cycle
     - ``w_busy``
     - ``port_busy``
     - First view-0 W beat
     - Latency
   * - 1
     - 0
     - 0
     - 0
     - 16
     - 16
   * - 2
     - 7
     - 21
     - 7
     - 25
     - 18
   * - 3
     - 19
     - 21
     - 7
     - 35
     - 16
   * - 4
     - 31
     - 21
     - 7
     - 47
     - 16

The store sets the pace at 12 cycles a triangle and W is busy half the time.

One view with a 4-dword record (2 W beats, 12 store cycles) is the case in
which the W backlog hardly holds the input back. T is the slice's own cycle
for a primitive, M + 5 + G = 11 with M = 3 and G = 3, and L is 17 at a
line-aligned offset. ``port_busy`` admits the triangles in cycles 0, 7, 20,
31 and 43, with ``w_busy`` at 23, 24, 24 and 23 when the later ones enter,
and the latency stays between 16 and 18. A rule on the W backlog alone
would let a triangle in every 6 cycles, fill the slice's input buffer, and
give about 32 cycles.

The counts hold only if the datapath provides these things:

* A beat that two replicas of one burst share is emitted by both slices in
  the same cycle, so that it costs W one cycle as ``w_busy`` counts it. A
  bubble on W that ``w_busy`` does not see lets the latency grow from
  primitive to primitive.
* The primitive register, not the store port, limits a slice's restart.
  The store counts a row when its read is issued, so a slice whose next
  primitive is already stored shows its first vertex loaded 2 + C cycles
  after its last command on the direct path, and 4 + C cycles on the
  delayed path or in an outer slice, whose commands and status pass the
  inner slice's feedthrough (C is the beats of a vertex). A row that
  arrives in the release cycle waits one cycle and is captured. T includes
  the busiest slice's beats and reload on the direct path (M + 5 + G), and,
  while an outer view is enabled, for every view the W beats that its slice
  needs from its first beat of the primitive to its first beat of the next:
  the beats through its last one, less the next primitive's beats ahead of
  its first one, plus 3 + C and the wait for the vertices that its next
  first beats need. That window follows the view's own replicas, so a view
  with fewer lines than another is charged for its own. Inner slices are
  charged too, since their first commands follow an outer view's and take
  the delayed path. The lowest view's window never exceeds M + 5 + G, so
  the scheduler keeps the windows of the second to fourth enabled views
  only. L includes the input cycles until the vertices that the first beat
  of each view needs are loaded, which records under 8 dwords need, the 4
  cycles by which an outer slice starts later than an inner one, and one
  cycle more where a window or M + 5 + G sets T with an outer view
  enabled, since the next primitive can then reach the lowest view's slice
  in its release cycle.
* Where an outer view's record shares a line with the lowest view's, that W
  beat waits for the outer slice. With one buffer, L covers an outer view
  that starts in the first or second line of a primitive, and T covers the
  restart of an outer slice whose record opens the next primitive's first
  line.

You can see these cases in the bench figures ``tri1_cycles``,
``tri2_cycles``, ``tri4_cycles`` and ``latency_cycles``.

The merge register joins the parts of a line itself, with no join stage
after it, so that the line that view 0 shares with an outer view leaves as
soon as the outer part arrives (views 0 and 3 into one buffer of a 1-dword
record leave in 24 cycles, ``+test=latency_views03``, design review DR-18).
Every view set at every dword alignment of the offset, with records of 1 to
16 dwords, 1 to 3 vertices of 8 or 16 dwords and three primitives from idle
into one buffer, leaves within 24 cycles, and ``make sim-latency-sweep``
runs the part of that set with records of 1 to 4 dwords and of a whole
vertex. The latency guarantee also assumes that the geometry engine offers a
primitive's beats back to back (interface specification, section
"Latency").

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Use
   * - Vertex store
     - ``fakeram_256x64``
     - 4 a slice, 16 in all
     - 16.72 x 42.0
     - One row holds one beat across the four macros, 128 vertices of 16
       dwords
   * - Staging store
     - ``fakeram7_64x256``
     - 8 in the top
     - 33.25 x 46.8
     - Bank 0 holds the even beats and bank 1 the odd beats of buffer b

Both macros are single-ported, with read data the cycle after a read. Their
Liberty is typical only, so their timing carries a 10% derate and every figure
that rests on it is an estimate. All their pins lie on one long edge on M4.
They need about 50 ps of hold at every corner, stay in R0 or MY so that their
pins face a logic channel, and have their clock pins on the register tree.
For power they count 2 mW (256x64) and 4 mW (64x256) at one access a cycle.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Uncertainty (setup, hold)
     - Runs
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
     - both levels except the AHB-Lite slave
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns
     - 75 ps, 8 ps
     - the AHB-Lite slave and its half of the register handshake

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift, both clocks at 10 ns on their own ports

The registers live in the core domain and are reached from ``hclk`` through a
four-phase request and acknowledge handshake. The crossings are:

* the request and the acknowledge, each through ``xfb_sync``,
* the held address, write flag and write data, and the read data and
  response, which are stable while the request or acknowledge that qualifies
  them is up. They are constrained with ``set_max_delay
  -ignore_clock_latency`` of 1.0 ns, less than the two receiving cycles
  before they are used, and have no hold check.
* the core reset into the fabric domain, through ``xfb_reset_sync`` on
  ``hclk``.

The fabric reset needs no crossing. It acts on the core only by dropping the
request, which the core sees through its synchronizer like any other.

Wide register banks that share one enable are clocked through
``xfb_clock_gate`` at both levels. The clock tree keeps each level's port
registers within 30 ps of its mean arrival, puts the SRAM clock pins on the
register tree and routes clock wires on M4 and above.

The slice's four vertex-store SRAMs are clocked early by plan. Their inputs
need 50 ps of hold at every corner, 55 ps with the 10% derate of their
typical-only view, against registers on the same clock. Each SRAM clock pin
therefore arrives 55 ps before the registers' mean arrival at FF, from its
own buffer fed by the register-tree net that gives the nearest arrival. The
write data then needs no delay cells, and the read data, which leaves the
SRAM 218 ps after its clock, gains the same time into the gather. The write
side gives up that setup, so the input FIFO's head multiplexer is driven by
a one-hot read select with one copy for each 64-bit word.

.. list-table::
   :header-rows: 1

   * - Slice clock branch
     - Planned arrival at FF
     - Measured (P15, tree stage)
   * - Registers (mean of 5,610)
     - reference
     - 173.6 ps
   * - SRAM clock pins
     - 55 ps before the mean
     - 55.2 to 58.2 ps before the mean
   * - Port registers (``u_regs``, ``u_in``, ``u_out``)
     - within 30 ps of the mean
     - P16fx at sign-off, one corner a session (mean 206.5 ps at FF,
       337.9 ps at SS): ``u_regs`` 7.6 to 23.3 ps after the mean at FF and
       7.6 to 23.8 ps at SS, ``u_out`` up to 40.6 ps after it at FF and
       40.1 ps at SS

Most port registers meet the plan, and the latest ``u_out`` registers miss
it by about 10 ps at both corners, inside the sign-off's own bound of 50 ps.
P17's global routing had put ``u_out`` 78 ps after the reference pin at FF.
That figure compared one of the latest registers with a reference pin whose
arrival the global route estimated 33.6 ps below the routed mean, so it
does not describe the routed tree (record "Slice closure", section "The
configuration write port").

The configuration port meets a register before its address decode. Behind
the bare ports the decode took 270 ps at SS, against the 258 ps that the
650 ps input budget, the 30 ps uncertainty, the 5% derates and the flop's
setup leave, and missed by 12.8 ps in P16fx. A write therefore lands one
cycle later, which the configuration rule allows, since the slice registers
are written only while the unit is disabled and idle.

The scheduler computes its admission tables (lead, restart, the room of each
buffer and the charge of a primitive) from the shaping registers through
registers, up to nine stages deep, so that no table costs more than a cycle
of logic. The same rule covers that delay. A shaping write and the
``CTRL`` write that enables the unit are separate handshakes, whose write
strobes are at least 7 core cycles apart at any ``hclk``, because the
acknowledge must fall and the next request rise through the core's
synchronizer. A fabric reset that cuts the first handshake holds the
request low for 4 ``hclk`` cycles or more, 10 core cycles at the specified
clocks. The first room check comes two cycles after the enable, so it sees
every table 9 cycles or more after the new value. The scheduler
asserts at every room check that its configuration and offsets have held
for 8 cycles, and ``make sim`` checks it in every run.

Resets
------

Both the assertion and the release of each reset pass two plain flip-flops of
its own clock (``xfb_reset_sync``) before any logic uses them. An asynchronous
assertion would reach the D pins of synchronous-reset flops at any time,
since ASAP7 scan flops have no asynchronous reset. ``scan_mode`` bypasses the
synchronizers. The slices take their ``rst_n`` from two more flops in the top,
and the input keeps ``attr_ready`` low for 6 cycles after the core reset ends
so that the first beat finds every slice out of reset.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Reset
     - Minimum length
     - Why
   * - ``rst_n``
     - 16 cycles of ``clk`` and 4 of ``hclk``, with both clocks running
     - Every flop of both levels holds its reset value 5 cycles after the
       pin falls (3 for the synchronizer, counting one for the asynchronous
       edge, and 2 for the slices' reset pipeline). Before the core leaves
       reset the fabric side must also see it and drop a pending request:
       3 ``hclk`` cycles through its synchronizer and 1 to drop, which is
       10 ns at 400 MHz. 16 cycles of ``clk`` cover both with margin. The
       ``hclk`` count keeps the rule right when ``hclk`` runs slower.
   * - ``hresetn``
     - 4 cycles of ``hclk``, with ``hclk`` running
     - 3 cycles for the synchronizer and its edge, and 1 with every fabric
       flop in reset. In those 10 ns the core also sees the dropped request
       (about 3 cycles of ``clk``) and drops its acknowledge, so the fabric
       side finds the handshake at rest when it leaves reset.

What each reset alone clears, and what the ports do while it lasts, is
specified in the interface specification. ``rst_n`` is also the ARESETn of
the AXI4 interface, and the L2 fabric must reset this master's port with it.

Register write rule
-------------------

Registers that shape a primitive (view and buffer enables, topology, vertex
size, bases, sizes, offsets, layouts, maps, view offsets, viewport indices
and the counters) can be written only while ``CTRL.ENABLE`` is 0 and
``STATUS.IDLE`` is 1. Any other write to them gets an ERROR response and
changes nothing. This keeps the slices and the scheduler on one view of every
primitive in flight. ``CTRL.ENABLE`` can be written at any time. Clearing it
takes effect at the next primitive boundary, so a started primitive is still
accepted to its last beat and written, and ``STATUS.IDLE`` follows the last
B response. A low-word read of a 64-bit counter captures its high word in the
same core cycle, and the high-word read returns the captured value.

Floorplan
---------

The block is long and narrow between the geometry engine (north) and the L2
fabric (south). The slices sit in a row, two on each side of the top's
center, with views 0 and 1 next to the center because a two-view draw uses
them. The top's spine runs along the south edge under the slices. Channels
between partitions are 5 um.

::

    north: attr_ pins, clk and rst_n at the center
    +---------+---------+---------------------+---------+---------+
    | slice 2 | slice 0 |     top center      | slice 1 | slice 3 |
    |   R0    |   R0    |  8 staging SRAMs    |   MY    |   MY    |
    | 135x110 | 135x110 |   214.7 x 121.5     | 135x110 | 135x110 |
    |  ft ==> |   ==>   |                     |  <==    | <== ft  |
    +---------+---------+                     +---------+---------+
    | spine, 10 um: AHB slave and handshake at the west end,        |
    | register bus, resets, scan and slice clocks                   |
    +---------------------------------------------------------------+
    south: axi_ at the center, ahb_, hclk, hresetn at the west end,
           scan_ at the east end

Outline and region sizes
~~~~~~~~~~~~~~~~~~~~~~~~

The sizes follow from 53% utilization, macros included, in each slice and in
the top's own region (the center and the spine). The plan takes an average
placed cell of 0.175 um\ :sup:`2` in the slice (est.). About three cells in
ten there are scan flops (SDFHx1, 1.35 x 0.27 um, 0.365 um\ :sup:`2`) and
the rest average about 0.094 um\ :sup:`2`. The top holds a larger share of
flops (about 6,500 of its 17,000 cells, est.), so its cells average about
0.197 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Arithmetic
   * - Slice cells
     - 23,000 x 0.175 = 4,025 um\ :sup:`2`
   * - Slice macros
     - 4 x 16.72 x 42.0 = 2,809 um\ :sup:`2`
   * - Slice area at 53%
     - (4,025 + 2,809) / 0.53 = 12,894 um\ :sup:`2`
   * - Slice size
     - 110 um tall (block less spine), 12,894 / 110 = 117.2, so 117 x 110 um
       at 53.1%
   * - Top cells
     - 17,000 x 0.197 = 3,350 um\ :sup:`2`, plus about 450 um\ :sup:`2` of
       hold buffers at the 2,112 data and control inputs of the staging
       SRAMs (about two each) and of clock buffers, 3,800 um\ :sup:`2`
   * - Top macros
     - 8 x 33.25 x 46.8 = 12,449 um\ :sup:`2`
   * - Top region at 53%
     - (3,800 + 12,449) / 0.53 = 30,658 um\ :sup:`2`
   * - Spine
     - under the slices and their channels, 4 x 117 + 4 x 5 = 488 um long,
       10 um wide, 4,880 um\ :sup:`2`
   * - Center
     - 30,658 - 4,880 = 25,778 um\ :sup:`2`, / 120 = 214.8, so 215 x 120 um
   * - Block height
     - slices, top region and channels come to about 84,400 um\ :sup:`2`,
       which is 119 um tall at 6:1, so 120 um
   * - Outline
     - 4 x 117 + 4 x 5 + 215 = 703 um, so 703 x 120 um (84,360
       um\ :sup:`2`, 5.9:1)

About 200 um\ :sup:`2` of the top's cells sit in the spine (the AHB slave, its
half of the handshake and repeaters). The center is then at
(12,449 + 3,600) / 25,800 = 62% and the spine at 4%, which together give
the region's 53%. The block as a whole is at 52%, because the channels hold
no cells. All these sizes are estimates, fixed at RTL freeze from the
measured cell areas.

Final outline
~~~~~~~~~~~~~

At RTL freeze the outline follows from the placed areas rather than from cell
estimates. Run P5 placed the slice on the trial outline of 117 x 110 um with
7,740 um\ :sup:`2` of cells and macros, 61.3% of its core. At 53% that area
needs 14,604 um\ :sup:`2` of core, which at the core's 108.92 um height is
134.08 um wide, so the die is 135.16 um wide. It is rounded up to 135.192 um,
an odd multiple of 0.024 um, so that the M5 pins of a mirrored slice land on
the top's M5 tracks as well as those of an unmirrored one. Run P6 places the
frozen RTL on this outline at 53.0%.

The top's own cells and macros are unchanged by the wider slices. The center
keeps its 214.7 um, and the spine under the slices grows with them. The slice
origins stay on the 0.432 um grid where the top's M4 and M5 tracks and rows
coincide, with 5.6 um channels between slices and 5.4 um between a slice and
the center.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization at placement
     - Run
   * - Slice
     - 135.192 x 110
     - 53.0%
     - P6
   * - Top, own region
     - center 214.7 x 121.5 and the spine
     - 52.6% (center 61.9%, spine 13.3%)
     - T5
   * - Top die
     - 783.624 x 121.5 (6.4:1)
     - 95,210 um\ :sup:`2`
     - T5

The bumps follow the die: 17 a row at 45 um pitch, in rows at 38.25 um and
83.25 um.

Center
~~~~~~

The staging SRAMs stand in a 2 x 4 array, 4 x 33.25 = 133 um wide and
2 x 46.8 + 3 x 2 = 99.6 um tall with 2 um halos. Columns face each other in
pairs across a logic channel, and the two banks of a buffer sit side by side
across their channel. That leaves 82 um of width for logic columns and 20.4
um of height for the north and south strips.

.. list-table::
   :header-rows: 1

   * - x from the west edge (um)
     - Contents
   * - 0 to 14
     - West port column: the top's registers on the ports of slices 0 and 2
   * - 14 to 47.25
     - SRAM column, MY (pins east): buffer 0 bank 0, buffer 1 bank 0
   * - 47.25 to 67.25
     - Channel of buffers 0 and 1: staging pin logic and hold buffers
   * - 67.25 to 100.5
     - SRAM column, R0 (pins west): buffer 0 bank 1, buffer 1 bank 1
   * - 100.5 to 114.5
     - Middle column: merge, scheduler
   * - 114.5 to 147.75
     - SRAM column, MY: buffer 2 bank 0, buffer 3 bank 0
   * - 147.75 to 167.75
     - Channel of buffers 2 and 3
   * - 167.75 to 201
     - SRAM column, R0: buffer 2 bank 1, buffer 3 bank 1
   * - 201 to 215
     - East port column: slices 1 and 3

The input register and broadcast sit in the north strip under the
``attr_`` pins. The W path, the AW queue and the register file sit in the
south strip above the ``axi_`` pins, where the spine also passes.

Strip heights
~~~~~~~~~~~~~

Each strip must hold its cells at no more than the placement density (65%)
and carry the wires that run along it. The cell areas are those placed in
T18, T19 and T23 (x 284.46 to 499.16 um). The horizontal nets are those of
T19 that cross a vertical cut through the north strip and have a pin above
y 100 um, 322 to 395 depending on the cut. A strip of height h offers about
43 tracks per um along it: half of M2 (27.8 per um), 75% of M4 (20.8 per um)
and 85% of M6 (15.6 per um), the shares that global routing leaves after its
reserves and the cells' own pins.

.. list-table::
   :header-rows: 1

   * - Strip
     - Cells (um\ :sup:`2`)
     - Height for the cells at 65%
     - Height for the wires along it
     - Height given
   * - North, over the whole center (214.7 um)
     - 336 to 527
     - 2.4 to 3.8 um
     - 395 / 43 = 9.2 um
     - 11.4 um (y 109.8 to 121.2)
   * - North, under the pin field (113.8 um), the input rank alone
     - 187 (512 flops and their input buffers)
     - 2.5 um
     - the pins' own M5 tracks
     - within the 11.4 um
   * - South, over the whole center
     - 1,099 to 1,137
     - 7.9 to 8.2 um
     - the spine's register bus, resets and scan, below 4 um
     - 12.7 um (y 0.3 to 13.0)

The wires set the north strip's height and the cells the south strip's. The
two strips need 9.2 + 12.2 = 21.4 um of the core's 121 um, which leaves the
SRAM array, 94.8 um tall with 1 um halos around it, at y 14.0 to 108.8 um,
where it stands. The first register rank of ``u_attr_in`` is placed under the
pins and the FIFO's other entries and the broadcast drivers where the strip
has room. During global placement the strip is held to the placement density
(``flow/xfb/macros.tcl``), so that the input rank cannot pile up under the
pins. T23 placed it at 38% at most in any 10 um of the strip, against 69% in
T18 with the old pin field.

Slice
~~~~~

The slice is laid out for R0, with its center edge on the east. Slices 1 and
3 are placed MY, which keeps their SRAMs in R0 or MY. The 2 x 2 vertex store
block stands near the far edge, 2 x 16.72 + 12 = 45.4 um wide and
2 x 42 + 2 = 86 um tall, with a 12 um logic channel between its columns that
both face. The strip west of it holds the far-edge feedthrough registers. The
bands above and below the block (12 um each) carry the feedthrough wires past
it on M2, M4 and M6, and M6 carries them over it. The input buffer,
multiply-add, gather and read-bus register fill the 60 um toward the center
edge, with the multiply-add under the north bump row.

A slice has its data pins on its two side edges. The center edge carries its
own ``in_``, ``out_``, ``cmd_``, ``stat_`` and ``cfg_`` ports and the near
feedthrough ports. The far edge carries the far feedthrough ports at the same
heights, so that an outer slice's ports meet the inner slice's feedthrough
straight across the channel. Pins go in the order in which the center takes
them: the broadcast high on the edge, the read buses low. Scan, reset and
clock pins are on the south edge, over the spine, and the power pins on M6.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
   * - ``attr_``, ``clk``, ``rst_n``
     - 262
     - north, centered
   * - ``axi_``
     - 345
     - south, centered
   * - ``ahb_``, ``hclk``, ``hresetn``
     - 88
     - south, west end
   * - ``scan_``
     - 42
     - south, east end

The attribute pins stand eight M5 tracks apart (0.384 um), in two halves of
130 on either side of the middle logic column, so that the field spans x
334.9 to 448.7 um. At two tracks the field was 29 um wide, and the input
registers under it filled the north strip to 95% and overflowed global
routing (T18). ``clk`` and ``rst_n`` sit in the gap at the die's center
line, above the middle column, which runs the whole height of the center.
The four slice clock pins lie symmetric about that line, so the clock trunk
falls straight down the column to the spine and reaches both sides alike.

The slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only.

Top clock tree
~~~~~~~~~~~~~~

The top's clock is a buffered trunk from the ``clk`` pin to one tap for each
slice clock pin and each branch of the center and spine, with the tree
builder's trees under the taps and a balancing step after them
(``flow/xfb/clock_tree.tcl``). The trunk stages are BUFx24 cells at most
55 um apart, so that the repair of long clock nets after the tree leaves
them alone. Every trunk net carries the rule ``XFB_TRUNK``, twice the width
and spacing on M6 and M7 and twice the spacing on M4 and M5. The branch
trees under the taps, whose nets run a few tens of um, keep the default
rule, so that global routing has the room to leave the trunk's rule in
place.

.. list-table::
   :header-rows: 1

   * - Trunk part
     - Route
     - Stages
   * - Root
     - ``clk`` pin at x 391.3 um on the north edge, root buffer 2 um below it
     - 1
   * - Center
     - down the middle column to the array's center (y 61.4 um)
     - 2
   * - Spine
     - down to the south strip (y 5.3 um), then along the spine to a node
       midway between each side's two slice pins (x 153.4 and 630.2 um)
     - 7
   * - Slice stubs
     - from each node 70 um to a tap under each slice pin (x 83.0, 223.8,
       559.8 and 700.6 um)
     - 2
   * - Center branches
     - from a common buffer at the array's center to a tap at the middle of
       each branch's sinks, one stage for each 55 um
     - 1 to 3
   * - Spine branches
     - from the slice trunk's node on their side to a tap at the middle of
       the branch's sinks under the slices
     - 1 or 2

The center and spine sinks are sorted into branches before the tree. The
port registers of the attribute and AXI4 interfaces (852, with the clock
gates that clock them) go to a north and a south port branch. The other
sinks go by where they stand: the five logic columns between and beside
the SRAM columns, the north and south strips, and the spine under the west
and east slices. Each SRAM clock pin hangs on the branch of the pin channel
that it faces, with the registers that write and read it, through a BUFx12f
of its own beside the pin: four 25 fF pins on one leaf of the builder's
tree reached 105 ps of slew at SS (T23b). Clock gates are
moved to the middle of their registers before the tree, so that each gated
tree starts from its registers' center.

The tree builder grows a tree under each tap and under each clock gate.
After it, the registers are balanced in groups: the registers under one
clock gate, or under the highest buffer whose fanout is registers and
SRAMs alone. On the port branches a group holds at most 40 registers (one
or two leaves). Each group is brought to one target arrival by BUFx2 cells
(about 28 ps each at SS) in front of its gate or root buffer. What every
center group lacks goes in front of the common buffer, what a spine
branch lacks in front of its tap, and what every leaf of a port branch's
clock gate lacks in front of that gate, so that the delay lies on the
common part of the clock paths and the gate's clock keeps up with its
registers.

The slices set the target. A slice's registers arrive on average 333.4 ps
after its clock pin at SS (P11's clock report), 350 ps with the 5% late
derate, so a slice counts as its pin's arrival plus 350 ps. The slice pins
are reached through the same stages on both sides and need no trim. The
target is then the latest group's arrival before balancing, which lies a
few ps after the slices' registers. The plan, with the arrivals read after
the tree at SS, late, on placement parasitics (run T23):

.. list-table::
   :header-rows: 1

   * - Branch
     - Planned arrival (ps)
     - Planned spread
     - After the tree (ps)
   * - Slice pins (4)
     - 427.5 (the target less 350)
     - equal stages, no trim
     - 420.3 to 425.0
   * - Slice registers (slice pin plus 350)
     - 777.5 (the target, set by the latest group before balancing)
     - the slice's own
     - 770.3 to 775.0
   * - Center and spine groups, by their mean (56)
     - 777.5
     - half a delay step, 14 ps, and the builder's own spread inside a group
     - means 764.3 to 787.5, registers 751.3 to 834.0
   * - Port branch groups, by their latest register (46)
     - 777.5
     - as above
     - latest 764.0 to 791.7, registers 732.7 to 791.7

On the port branches a group's latest register is its arrival, so that no
port register is clocked after the others' mean. The plan keeps the port
registers within 50 ps (5% of the period) of the mean arrival at every
corner, which sign-off checks. The balancing added 222 BUFx2 cells in T23.

Note that the input and output budgets count from a reference register's
clock pin, and the timer removes no reconvergence pessimism between that
pin's clock path and a port register's. Every port path therefore pays the
5% derate on its whole insertion delay twice, about 42 ps at FF and 74 ps at
SS with the insertion that the slices set. That is the hold delay that the
attribute inputs still need after the tree, and it shrinks only with the
insertion delay.

Wires across the center
~~~~~~~~~~~~~~~~~~~~~~~

The data pins of slices 0 and 1 face the center's west and east edges, and
slices 2 and 3 reach the center only through them. Each side edge carries:

.. list-table::
   :header-rows: 1

   * - Group
     - Wires
   * - Own ``in_`` (valid, data, vlast, plast) and ``in_credit``
     - 260
   * - Own ``cmd_``, ``stat_``, ``cfg_``
     - 8 + 3 + 37 = 48
   * - Own ``out_`` (valid, data, dword enables)
     - 265
   * - Outer slice's ``cmd_``, ``cfg_``, ``out_``, ``stat_``, credit, through
       ``ft_near_``
     - 8 + 37 + 265 + 3 + 1 = 314
   * - Total beside the slice
     - 887

The spine crosses the center's west edge with the register handshake to the
AHB slave (request, acknowledge, write flag, 10 address bits, 32 bits of write
data, 32 of read data and a response, 78 wires), the core reset for the
fabric side (1), the resets and clocks of slices 0 and 2 (4), and scan (the 8
chains of slices 0 and 2 in and out, the ``hclk`` chain in and out,
``scan_en`` and ``scan_mode``, 20 wires), 103 in all. Its east edge carries
the resets and clocks of slices 1 and 3 (4) and scan toward the east-end pins
(those 20 wires and the 3 center chains in and out, 26), 30 in all.

Wires across a side edge run on the horizontal layers (M2, M4, M6) and wires
across the north and south edges on the vertical ones (M3, M5, M7). The
pitches are those of the technology LEF: M2 and M3 0.036 um, M4 and M5 0.048
um, M6 and M7 0.064 um. The flow's global router takes 25% off each layer.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 16 20 10 10

   * - Edge of the center
     - Length (um)
     - Wires
     - Layers
     - Tracks
     - After 25%
     - Use
   * - West or east, beside the slice
     - 110
     - 887
     - M4, M6
     - 2,291 + 1,718 = 4,009
     - 3,006
     - 30%
   * - West, spine
     - 10
     - 103
     - M2, M4, M6
     - 277 + 208 + 156 = 641
     - 480
     - 21%
   * - East, spine
     - 10
     - 30
     - M2, M4, M6
     - 641
     - 480
     - 6%
   * - North
     - 215
     - 262
     - M3, M5, M7
     - 5,972 + 4,479 + 3,359 = 13,810
     - 10,357
     - 3%
   * - South
     - 215
     - 345
     - M3, M5, M7
     - 13,810
     - 10,357
     - 3%

M2 beside the slices is left to the cells, and the figures stand before the
power straps. Even if the straps took 30% of M6, the side edges would stay
under 35%.

Inside the center the binding cut is a north-to-south line through the outer
SRAM columns. The 887 side-edge wires and the spine's 103 must cross it to
reach the merge and the input register. The macros block M1 to M4, so the
cut offers M2, M4 and M6 in the north and south strips (384 and 925 tracks)
and M6 over the 99.6 um array (1,556 tracks). That is 2,865 tracks, 2,148
after the router's 25%, and 990 wires use 46%.

A slice carries 573 feedthrough wires from edge to edge: the broadcast (259),
the outer slice's commands and configuration (45), and its read bus, status
and credit (269). A cut through the vertex store block offers M2, M4 and M6
in the two 12 um bands (1,541 tracks) and M6 over the 86 um block (1,343),
2,884 tracks or 2,163 after 25%, so the feedthrough uses 26%.

With the feedthroughs the spine carries 103 wires at most. Global routing of
the top shows whether these counts hold.

The placed top (run T4 in ``runs/``) counts the nets that cross each edge of
the center, each net once wherever its pins lie: 1,581 on the west edge,
1,001 on the east, 262 on the north and 345 on the south. The west count is
higher than the 990 planned because it includes the nets of the spine's
register bus, resets and scan to the west slices and the AHB-Lite slave, and
every net is counted on the edge it crosses first. The west count takes 53%
of the 3,006 tracks left after the router's share. In the same run the
center is 62.1% full, the spine 13.8% and the top's own region 53.9%. The
slice (run P5) is 61.3% full, because its RTL is 45% over the cell
estimate.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every data port of the slice has a register behind it inside the slice, and a
register in the top or in the neighbouring slice on the other side. The
budgets count from the mean clock arrival at each level's registers.

.. list-table::
   :header-rows: 1
   :widths: 55 15

   * - Part of the 1,000 ps period
     - ps
   * - Setup uncertainty
     - 30
   * - Inside the slice (``set_input_delay`` and ``set_output_delay`` of
       650 ps)
     - 320
   * - Outside the slice
     - 650

A feedthrough bit crosses the whole slice, and its register may sit anywhere
between the two edges, so one side of it can carry a wire across the full
width (117 um in the trial outline, 135 um at RTL freeze). At the slow corner
the plan counts about 60 ps of clock to output, 190 ps for 117 um of buffered
M4 (about 1.6 ps/um), 30 ps of setup and the 5% derate (est.). That is about
295 ps, so the slice keeps 320 ps. The frozen width brings the worst case to
about 320 ps, with no margin left inside the slice. Between two
slices the outside is the neighbour's 320 ps, a 5 um channel and up to 60 ps
of skew between the two slices' port registers (each within 30 ps of its
mean), 380 ps in all, which leaves 270 ps of the 650 spare. Toward the center,
the top's port registers sit in its port columns within about 20 um of the
channel, so most of the 650 ps is spare.

The minimum delays are 0. Each slice closes hold inside against data that
changes at the mean clock arrival, and the top closes hold across the channel
with the slice's timing model.

Power
-----

The power-virus workload is the bench run ``test=workload``: four views,
16-dword vertices with random data and a 16-dword record, in four long draws
that each enable one buffer, buffers 0 to 3 in turn. Each draw runs at 24
cycles a triangle, the slices at their full four-view rate and W busy in
every cycle, and every SRAM is used in one of the draws. With all four
buffers enabled at once a triangle would take 96 W beats and the slices would
run at a quarter of their four-view rate. Activity is taken over the steady
part of the draws. The three gaps for reconfiguration, which needs the unit
disabled and idle, are short against the draws.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Part
     - Basis
     - mW (est.)
   * - Vertex store SRAMs
     - 16 x 2 mW x 12 accesses in 24 cycles
     - 16
   * - Staging SRAMs
     - one write and at most one read a cycle, 2 x 4 mW
     - 8
   * - Cells and clock tree
     - 109,000 cells, about 1.4 uW each at 1 GHz with random data
     - 156
   * - Power-virus power
     -
     - 180

That is about 2.1 W/mm\ :sup:`2` over 0.084 mm\ :sup:`2`. The IR analysis
uses 1.25 x 180 = 225 mW, 357 mA at 0.63 V. The measured power of the
workload run replaces these figures at the first placement.

Supply enters from bumps at 45 um pitch in two rows at y = 37.5 um and
82.5 um (the block's mid-height plus and minus 22.5 um), 15 bumps a row
alternating VDD and VSS along each row and between the rows, about 15 of each
rail. Each bump is a pad of about 20 um, fed at every M9 strap under it, and
each VDD bump carries about 24 mA at 1.25 times the power-virus power.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
   * - Top
     - M9 and M8 dense power-only meshes from the bumps, M7 over the slices
       onto their M6 pins, M5 and M6 straps and M1 and M2 rails in its own
       region
   * - Slice
     - M1 and M2 rails, M5 and M6 straps, pins on M6

The hot units sit under the bump rows. Static drop scales with current, so
the 3% limit at 1.25 times the power-virus power is 2.4% at that power, and
the 2% limit at clock buffers and gates is 1.6%. Every figure here is in mV
and as a share of the slow corner's 0.63 V, on which the limits are set. The
two levels' drops add, so the limits are shared. The sign-off analysis feeds
0.70 V. It holds the top, whose grid carries the whole block's current from
the bumps, to 1.2% of that feed (8.4 mV), and the slice to 0.95% (6.65 mV),
the rest of the 2.4%:

.. list-table::
   :header-rows: 1

   * - Of 0.63 V, at power-virus power
     - Top
     - Slice
     - Sum
   * - Every cell (per rail)
     - 1.33% (8.4 mV), bumps to the slice pins and its own cells
     - 1.06% (6.65 mV), inside
     - 2.4% (15.05 mV)
   * - Clock buffers and clock gates
     - 1.2% (7.56 mV) at the slice pins
     - 0.4% (2.52 mV), inside
     - 1.6% (10.1 mV)

The top's own clock cells see only the top's drop and are held by its 1.33%.
A project script adds the top's drop at the slice pins to the slice's own at
every clock buffer and gate, from the voltage files of both runs.

Test
----

Both levels have full scan with muxed scan flops, swapped in and stitched by
location by the flow's own scripts. Every chain stays in one clock domain.
The reset synchronizers and the first stage of every synchronizer stay off
the chains, and the clock gates pass the clock while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops a chain (est.)
   * - 0 to 15
     - slices, 4 each (slice n has 4n to 4n+3)
     - ``clk``
     - about 1,700
   * - 16 to 18
     - top
     - ``clk``
     - about 2,150
   * - 19
     - top
     - ``hclk``
     - about 100

The chains are stitched after global placement, each in a strip of the
die ordered by clock net and, within a net, as a serpentine over bands of
ten rows. A link between flops on different clock nets, or more than a leaf
cluster (20 um) apart, joins flops that the tree clocks apart, and a QN
wired straight to the next SI then misses hold at FF (T22, 8 links). Such a
link gets an HB3 delay cell beside its capturing flop when it is stitched
(``XFB_SCAN_LINK_DELAY``), 262 cells in T23.

A slice was estimated at about 6,900 flops: the input buffer (2,072), the
primitive register (1,536), the multiply-add stages (1,036), the feedthrough
registers (573), the gather and read-bus registers (795) and the rest. The
one-hot read select and lane selects after the freeze add 29 and 56 flops,
and the synthesized slice of commit ``02823c4`` holds 5,695. At 100 MHz the
longest chain shifts in about 22 us.

The slices are tested in place. The top's bench drives the whole block, and
the slice's sign-off configuration names the instance ``dut.u_slice0`` of that
bench, so that the slice's function, coverage and mutants come from the top's
runs and its power from the top's workload run. All four copies run in the
four-view runs. In the top's netlist the slice chains run from
``scan_in[4n+3:4n]`` to ``scan_out[4n+3:4n]``, and a project script shifts a
pattern through every chain of the slice alone and of the top with the four
slice netlists in place. The slice is timed alone against its port budgets,
the top against the slice's timing model, and a project script times both
levels flat. The slice's IR run feeds it at its M6 pins, and the top's run
gives the drop at those pins.

Beside ``signoff``, project scripts check the SLVT share at each level (28%
or less), IR at clock buffers and gates, flat timing, skew and insertion
delay, utilization and the floorplan rules, the scan shift, and a four-state
Icarus run in which no control output is unknown after reset.

At this revision nothing of this plan has been run. Every figure above is an
estimate or a count from the plan, and the runs that measure them are listed
in the design review.
