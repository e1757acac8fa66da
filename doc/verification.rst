Haven-XFB verification
======================

The top level ``xfb`` is verified by one self-checking testbench, ``xfb_tb``,
against a reference model written from the interface specification. The
model computes, for a sequence of register writes and attribute beats, every
AW and W transfer the unit must make, the memory image those writes leave and
the value of every register afterwards. The testbench drives the unit with
the same sequence and compares what it sees, transfer by transfer. Neither
was written from the RTL.

Running the testbench
---------------------

You regenerate the vectors and check the model with:

.. code-block:: sh

   python3 model/test_model.py
   python3 model/gen_cases.py

The vectors are committed in ``tests/cases/``, so you only run the generator
after a change to the model or to a run. You build and run the testbench from
the project root with Verilator:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module xfb_tb \
       -o xfb_tb --Mdir build/tb/obj rtl/*.sv rtl/models/*.v \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
       tb/xfb_axi_slave.sv tb/xfb_tb.sv
   build/tb/obj/xfb_tb +test=latency +seed=1 +period_ns=1

Each run prints its phases and checks as it goes and ends with ``BENCH PASS``
or ``BENCH FAIL``. A failed check prints a ``MISMATCH`` line with the time,
the transfer index and the expected and seen values. Add ``+trace`` to print
every accepted attribute beat, AW and W with its ``clk`` cycle.
``+period_ns`` sets the ``clk`` period (1.0 ns by default). ``hclk`` runs at
2.502 ns from an offset of 0.7071 ns, so its edges move across those of
``clk`` during a run.

Reference model
---------------

``model/xfb_model.py`` is the model, in plain Python 3.11 with no package
beyond the standard library. It covers:

* the position transform, computed exactly with ``fractions.Fraction`` and
  then rounded once to nearest even with an unbounded exponent, with
  denormal inputs taken as signed zero, results below 2\ :sup:`-126` flushed
  to signed zero, overflow to infinity, the canonical NaN and the exact-zero
  sign rule,
* the viewport index, the record gather with its slot map, and the packing of
  records into replicas in API order,
* the room check, write offsets, sticky flags and both primitive counters,
  including the captured high word,
* burst formation: the combined write with one buffer, one burst for each
  replica with several, the split at 4 KB boundaries, exact strobes and the
  partial last beat closed in its own burst,
* the error responses that the testbench's AXI slave will give, and the
  ``BRESP_COUNT`` and ``STATUS.BRESP`` that follow,
* the register map with its field masks, read-only and write-one-to-clear
  bits and the ERROR cases of the AHB-Lite slave,
* the admission terms ``B``, ``M``, ``G``, ``S`` and ``L`` of the interface
  specification and its full-rate rule (one W beat a cycle when ``N`` is at
  least ``2B``, at least ``M + 5 + G`` and at least ``S``), which the
  generator asserts for every primitive of a full-rate stream,
* the terms ``L``, ``T`` and ``X`` of each primitive and, from them, the
  cycles at which the admission rule lets in the first three primitives
  offered from idle (see Admission from idle).

For each vertex the model gives the first W beat that holds its record for
the lowest enabled view in the first enabled buffer, which is the beat that
the latency bound times.

``model/test_model.py`` checks the multiply-add on hand-worked cases (ties
both ways, a product tie that an addend far below breaks, one rounding
against two, overflow by rounding, results at and
just below 2\ :sup:`-126`, infinity times zero, NaN inputs, every signed-zero
case and denormal inputs) and a few burst, overflow and counter cases. It
also compares the multiply-add with the C library's ``fmaf`` on about 190,000
random operands, many of them chosen to cancel, wherever both rules agree
(normal inputs and normal results). It prints ``MODEL PASS`` or
``MODEL FAIL``.

Vectors
-------

``model/gen_cases.py`` writes one folder for each run into ``tests/cases/``.
Every file starts with a comment line that names its generator, and holds one
hexadecimal entry a line for ``$readmemh``. A run is a list of phases. A
phase is a register script, a stretch of attribute beats, the AW and W
transfers they must produce and a second register script, optionally
followed by a memory comparison.

.. list-table::
   :header-rows: 1

   * - File
     - Entry
     - Fields (bit ranges)
   * - ``phase.hex``
     - one phase, 24 words of 32 bits
     - word ``i`` in bits ``32i+31:32i``: first entry and count of the pre
       script (0, 1), of the post script (2, 3), of the input (4, 5), of the
       AW (6, 7), of the W (8, 9) and of the memory image (10, 11), input
       idle percentage (12), AXI slave profile (13), error-response period
       (14), phase tag (15), and eight words for the tag (16 to 23)
   * - ``ahb.hex``
     - one register access, 96 bits
     - operation (95:92), HSIZE (90:88), address (87:76), compare mask
       (63:32), write data or expected read data (31:0)
   * - ``in.hex``
     - one attribute beat, 304 bits
     - W index of the vertex's first timed beat or 0xFFFF (303:288), first
       beat of a primitive (259), first beat of a vertex (258), ``attr_eop``
       (257), ``attr_sop`` (256), ``attr_data`` (255:0)
   * - ``aw.hex``
     - one burst, 48 bits
     - ``axi_awaddr`` (47:8), ``axi_awlen`` (7:0)
   * - ``w.hex``
     - one W beat, 292 bits
     - ``axi_wlast`` (288), ``axi_wstrb`` (287:256), ``axi_wdata`` (255:0),
       compared only where the strobes are 1
   * - ``mem.hex``
     - one 32-byte line, 296 bits
     - line address (295:256), contents (255:0), bytes never written are 0

The script operations are write expecting OKAY (0), write expecting ERROR
(1), read expecting the masked value (2), read expecting ERROR (3) and poll
until the masked value is read (4).

The testbench holds up to 1,024 phases, 16,384 register accesses, input
beats and W beats, and 8,192 bursts and memory lines a run. The generator
stops with an error on a run that would not fit.

Testbench
---------

``tb/xfb_tb.sv`` instantiates the unit as ``dut`` with both scan inputs at 0
and contains the attribute driver, the AHB-Lite master, the checkers and the
run sequences. ``tb/xfb_axi_slave.sv`` is the AXI4 slave. The testbench uses
no DPI, writes no file and reaches into no part of ``dut``.

The attribute driver offers the phase's beats in order and holds a beat until
it is accepted. It leaves a cycle idle with the phase's idle percentage, and
can stop before a given beat or offer one beat past the end of a phase.

The AHB-Lite master pipelines its transfers, so that the next address phase
waits on the bus during the current data phase. In the ``sideband`` run it
also inserts IDLE transfers to the unit and transfers to another slave whose
wait states hold ``ahb_hready`` low while the unit's next address phase is on
the bus. It checks the two-cycle ERROR response and the zero-wait OKAY answer
to IDLE. It leaves reset at the first ``hclk`` edge at which it sees
``hresetn`` high, as an AHB-Lite master does, so that an access waiting when
the reset ends has its address phase sampled at the next edge.

The AXI slave resets with ``rst_n``, as the integration requires. It checks
that AW and W stay valid and stable until accepted, that no W beat comes
before its AW, that WLAST matches AWLEN and that no more than 32 bursts are
outstanding. Its ready and response behaviour is set for each phase:

.. list-table::
   :header-rows: 1

   * - Profile
     - AWREADY
     - WREADY
     - B response
   * - 0
     - always
     - always
     - next cycle
   * - 1
     - 70% of cycles
     - 60% of cycles
     - after 0 to 20 cycles
   * - 2
     - 20% of cycles
     - 30% of cycles
     - after 0 to 60 cycles
   * - 3
     - one cycle in 40
     - always
     - after 0 to 5 cycles
   * - 4
     - always
     - always
     - withheld until 32 bursts are outstanding or AW has been quiet for 64
       cycles, then all at once
   * - 5
     - always
     - 8 cycles on, 8 off
     - after 0 to 10 cycles

With an error-response period ``n``, every ``n``-th response is an error, in
turn SLVERR, DECERR and EXOKAY.

Beside the transfer and register comparisons, the testbench checks in every
cycle that ``attr_ready``, ``axi_awvalid``, ``axi_wvalid`` and
``axi_bready`` are 0 while the core reset is in effect, that ``attr_ready``
stays 0 for 4 cycles after it, that ``axi_bready`` is 1 out of reset, and
that the AHB-Lite slave is ready with OKAY while the fabric reset is in
effect, except in the data phase of a transfer that it has sampled, which it
may hold with ``ahb_hreadyout`` low. Every run starts with both resets at
their minimum lengths (16 ``clk`` cycles and 4 ``hclk`` cycles) and makes its
first register access in the first cycle after they end. A stalled phase, a
register access that never completes and a run past 200 us of simulation
(``+limit_us=N`` sets another limit) each fail the run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it does
     - Covers
   * - ``+test=workload``
     - The power-virus workload: four views, 16-dword vertices of random
       bits, AXI always ready, in four draws, each into a different buffer
       with a 16-dword record. The draws are 36, 36, 36 and 128 triangles
       long, so every vertex-store and staging SRAM is used and the last draw
       holds the power window. Checks the full rate, the latency and a W beat
       in every cycle of the window.
     - DR-3, DR-12
   * - ``+test=throughput``
     - 40 triangles of 16-dword vertices into one buffer with a 16-dword
       record, with four, two and one views, input offered in every cycle and
       AXI always ready. Then thirteen full-rate streams of 40 primitives
       (see below), each of which must carry a W beat in every cycle from its
       fifth primitive to its fourth from last.
     - DR-3, DR-6, DR-16
   * - ``+test=latency``
     - The worst vertex latency from idle and in sustained streams: four, two
       and one views with 16-dword records, 4- and 12-dword records with one,
       two and four views, two buffers, four buffers of 4-dword records, and
       single-beat points. The rate of each stream is printed beside the
       full rate or the store-port bound of 2B cycles a primitive. Then two
       single 16-dword vertices from idle into buffer 2 of a 1-dword record
       with views 0, 2 and 3 at offset 24, views 1 to 3 at offset 24 and all
       four views at offset 20, where the first line holds the records of
       outer views beside the lowest view's. Then three points of a
       1-dword record from idle into buffer 1 and into buffer 0. Then four
       streams of three primitives from idle with view 3 enabled whose
       charge is view 3's restart, with buffer 0 at dword 4 or 5 of its
       line, alone or beside buffer 1 or 2, and three whose charge is view
       1's restart behind view 3, in two buffers, in one and in buffers 2
       and 3. The first beats of the primitives of these twelve streams are
       held to the admission rule. Last, eight two-beat points from idle
       into views 1 and 3 with records of 4, 16 and 4 dwords in buffers 0
       to 2, each of whose first W beats holds view 1's record. Then four
       more streams of three primitives from idle with two or three views,
       in one buffer or two, whose charge is a restart that rank 3's table
       would exceed if it were on, with their first beats held to the
       admission rule. Then three two-beat points from idle with views 0
       and 2 into buffer 1 of a 1-dword record at dword 5, whose second
       room check reads the charge in the cycle after the first kept
       check, and two streams of three primitives whose charge is view 1's
       restart where buffer 0's replica holds two whole lines (a 15-dword
       record alone, and triangles in buffers 0 to 2 with 4-, 2- and
       4-dword records), all held to the admission rule.
     - DR-3, DR-4, DR-6, DR-13 and DR-16
   * - ``+test=buffers +seed=4``
     - Several buffers with 4-, 5-, 12- and 16-dword records, 8-dword
       vertices with slots past dword 7 (also where ``VP_DWORD`` selects
       dword 9), viewport index over x, one-vertex
       primitives, odd primitive counts, an overflow right after a partial
       beat and the next burst completing that line, bursts across 4 KB,
       special view offsets, no view or no buffer enabled, identity records
       at all eight dword alignments for 16- and 8-dword vertices, every
       other record size from 1 to 15 dwords at every dword alignment in
       every view, multiply-add operands of close exponents and with long
       carry chains in every view, and ten random configurations, six of
       them with all four views. A directed multiply-add phase holds exact
       ties that only the sticky bit of an addend far below the product
       breaks (shifted out, or past the aligner), ties whose lowest one
       moves through every position from 24 to 45 of the sum, zeros and
       denormals of both signs in x and w, products far above and far below
       x, exact and near cancellation, and results at the smallest normal. Streams of 36 triangles with 4- and 12-dword records
       at two and four views, AXI always ready, must run at one W beat a
       cycle wherever views times record dwords reach 32.
     - DR-5, DR-7
   * - ``+test=overflow``
     - Overflow at and one dword past the exact boundary, in one buffer of
       two and in both, with the combined write and a partial beat, with
       points offered in every cycle, and writing resumed after software
       makes room.
     - DR-5
   * - ``+test=axi +seed=6``
     - Backpressure on AW, W and B (profiles 1 to 5), W held by a starved
       AW, the 32-burst limit, error responses of every kind with
       ``BRESP_COUNT`` wrapping, and clearing ``STATUS.BRESP``.
     - DR-4, DR-8
   * - ``+test=sideband +seed=7``
     - Reset values of every register (the high counter words first),
       unmapped, unaligned and narrow
       accesses, writes to read-only bits, field masks, IDLE transfers and
       another slave's wait states on the bus, then primitives with missing,
       extra and misplaced ``attr_sop`` and ``attr_eop``.
     -
   * - ``+test=write_rule +seed=8``
     - A write to each shaping register, which must get ERROR and change
       nothing, while enabled and idle, with the input stopped inside a
       primitive, while primitives flow, while W drains, while B responses
       are owed, and disabled with B responses owed. Then a disable in
       mid-primitive.
     - DR-9, DR-15
   * - ``+test=counters +seed=9``
     - Both primitive counters preloaded below the 32-bit carry and read low
       word first while primitives cross it. Also the 64-bit wrap and writes
       of one half.
     - DR-17
   * - ``+test=reset_core +seed=10``
     - A core reset alone in mid-burst with the AXI slave reset with it, the
       first access after it, and traffic that leaves the maps, view
       offsets, viewport indices and ``LAYOUT[3]`` at their reset values,
       where ``LAYOUT[3]`` was the last slice register written before the
       reset. Then a core reset in each of 32 ``clk`` cycles
       from the address phase of an ``ID`` read, which must end in ERROR or
       in OKAY with the ``ID`` value, or of a register write, after which the
       register must hold its reset value. Last, an access that starts inside
       a core reset, which must get ERROR.
     - DR-8, DR-10, DR-14
   * - ``+test=reset_fabric +seed=11``
     - A fabric reset alone in mid-traffic, which must leave the traffic and
       every register unchanged, the first access after it, then a fabric
       reset in each of 32 ``clk`` cycles of an ``ID`` read or a register
       write, after which the register holds its old or its new value. Then
       the reset release of the next section.
     - DR-10, DR-14
   * - ``+test=reset_both +seed=12 +verilator+rand+reset+2 +verilator+seed+12``
     - Both resets together at their minimum lengths from a random start
       state, then again in mid-burst, followed by traffic with the slice
       registers at their reset values as in ``reset_core``, and in each
       cycle of a register handshake, each followed by an access in the
       first cycle. Then the reset release of the next section, with both
       resets released together.
     - DR-8, DR-10, DR-14

Reset release
~~~~~~~~~~~~~

``hresetn`` rises synchronously after an ``hclk`` edge E0, and an AHB-Lite
master sees it high at the next edge E1, so its first address phase is
sampled at E2. The ``reset_fabric`` and ``reset_both`` runs end with twelve
such releases, after 4 ``hclk`` cycles of reset (and 16 ``clk`` cycles of
``rst_n`` in ``reset_both``). ``hresetn`` rises 50, 90, 130, 170, 210 and
250 ps after E0, and at each delay the master drives, from E1, a NONSEQ write
of ``BASE_LO[0]`` (0x040, ``ahb_hsize`` 2) with its data in the next cycle
once and a read of ``ID`` once. In ``reset_both`` ``rst_n`` rises at the same
instant. The testbench checks that each access is driven from E1 and then:

* A write answered OKAY must be read back from ``BASE_LO[0]``, and a read
  answered OKAY must return 0x58464231. An access answered OKAY and not
  carried out fails.
* With the fabric reset alone, an ERROR response fails, since the core is
  out of reset.
* With both resets, ERROR is allowed, because the core reset is still in
  effect on the fabric side, and a write answered ERROR must leave
  ``BASE_LO[0]`` at its reset value.

``ahb_hreadyout`` may stay low through wait states until the slave can act.
The run prints how many of the twelve accesses were served, answered ERROR,
or answered OKAY and lost.

Full-rate streams
~~~~~~~~~~~~~~~~~

The ``throughput`` run's full-rate streams offer 40 primitives back to back
with AXI always ready. Every primitive of each stream meets the full-rate
rule, so W must carry a beat in every cycle between the first W beat of
primitive 4 and that of primitive 36. Offsets are bytes into a 32-byte line.

.. list-table::
   :header-rows: 1

   * - ``VIEW_EN``
     - Buffers
     - Record dwords
     - Offsets (bytes)
     - Primitives
     - W beats a primitive (``N``)
   * - 0xC
     - 0
     - 16
     - 0
     - triangles of 16-dword vertices
     - 12
   * - 0xF
     - 1, 2, 3
     - 3, 6, 3
     - 24, 24, 8
     - triangles of 8-dword vertices
     - 28
   * - 0xC
     - 2, 3
     - 15, 11
     - 0, 0
     - lines of 16-dword vertices
     - 16
   * - 0xB
     - 0, 1, 2
     - 2, 3, 4
     - 0, 0, 0
     - triangles of 16-dword vertices
     - 16 or 17
   * - 0xC
     - 0, 1, 2, 3
     - 3, 16, 12, 1
     - 0, 0, 0, 0
     - triangles of 16-dword vertices
     - 28 or 29
   * - 0xF
     - 0, 3
     - 2, 4
     - 0, 12
     - triangles of 16-dword vertices
     - 16
   * - 0x5
     - 0, 1
     - 8, 16
     - 4, 4
     - points of 16-dword vertices
     - 10
   * - 0x6
     - 0, 1
     - 14, 6
     - 4, 20
     - lines of 8-dword vertices
     - 14
   * - 0x6
     - 0, 1
     - 16, 12
     - 4, 20
     - points of 8-dword vertices
     - 11
   * - 0x7
     - 0, 3
     - 4, 3
     - 28, 28
     - triangles of 8-dword vertices
     - 13 or 14
   * - 0xA
     - 0, 1, 2
     - 4, 16, 4
     - 148, 264, 20
     - points of 16-dword vertices
     - 12
   * - 0xC
     - 0, 1, 3
     - 4, 16, 1
     - 24, 20, 0
     - points of 16-dword vertices
     - 11
   * - 0xC
     - 0, 1, 2
     - 8, 3, 14
     - 8, 4, 28
     - points of 16-dword vertices
     - 12

The sixth stream puts buffer 3 at dword 3 of its line, behind buffer 0. There
the slices' restart ``S`` is 13 cycles, three short of ``N``, while a charge
that took each buffer's longest replica of any view would be 15, so a
charge that adds to a later buffer's share shows as idle cycles on W. In the
seventh, view 2's slice restarts in exactly ``N`` cycles (``S = 10``).

In the three streams after it a charge that added, over the buffers, the most
lines that any view's replica covers would exceed what any outer slice
needs. In the first, view 2's replica covers 5 lines of buffer 0 and view
1's covers 3 lines of buffer 1, so that sum is 8, while each view covers 7
lines a primitive. In the second, inner view 1 covers 6 lines and outer
view 2 covers 5. In the third, every second primitive has an ``N`` of 13,
and there view 1 covers 5 lines and view 2 covers 4. For these three
streams the generator asserts that every primitive's ``N`` is at least
``2B``, ``M + 5 + G`` and ``S``, so that the full-rate rule holds and a
summed charge would show as idle cycles on W. Every vertex of these
streams is also held to the 24-cycle latency.

The last three streams need the restart of every slice at ``3 + C``. With
views 1 and 3, view 1's commands follow view 3's on the delayed path, and
its slice restarts in 12 cycles, which equals ``N``. With views 2 and 3,
``N`` equals ``M + 5 + G`` and ``S`` (11 and 12), and each slice finds its
next primitive already in its store at its release. A charge of ``4 + C``
for the outer slices alone would leave the last two streams 32 and 7 W
cycles short over their 32 measured primitives.

Admission from idle
~~~~~~~~~~~~~~~~~~~

For a stream of up to three primitives offered in every cycle from idle,
with AXI always ready, the model computes ``L``, ``T`` and ``X`` of each
primitive at its offsets and runs the counts of the interface
specification, Admission, cycle by cycle. The ``latency`` run then checks
the cycle in which each primitive's first beat is accepted, counted from the
first primitive's, and prints it beside the rule's figure:

.. code-block:: none

   phase 17: first beats of primitives at 0, 2, 4 cycles (admission rule 0, 2, 4)

The second primitive's cycle is exact. The scheduler's hold of ``w_busy``
while a further primitive waits is not seen at the ports and acts from the
third cycle after the second primitive's first beat, so the third
primitive's cycle is exact only when the rule lets it in before then. Where
it does not, the model's cycle is the earliest, and the testbench checks only
that the primitive does not come sooner. Both streams of three points have a
charge ``T`` of 6 cycles (``M + 5 + G`` with ``M = 1``) and ``L`` of 14, so
``w_busy`` is exactly 24 at the third point's boundary, and the rule lets it
in there. A charge one cycle larger shows as a point accepted a cycle late.

Figures
-------

The ``throughput`` run prints ``FIGURE tri4_cycles``, ``FIGURE tri2_cycles``
and ``FIGURE tri1_cycles``, the cycles between the first view-0 W beats of
triangles ``n-34`` and ``n-2`` of each stream, divided by 32, and
``FIGURE tri2_views23_cycles``, the cycles a triangle of the full-rate stream
with views 2 and 3. The ``latency`` run prints ``FIGURE latency_cycles``, the
worst number of cycles over every vertex of its streams from the vertex's
first accepted input beat to the first W beat that holds its record for the
lowest enabled view in the first enabled buffer. The run fails when a figure
is over its limit (24, 12, 12 and 24 cycles). Every stream without AXI
backpressure is also held to the 24-cycle latency. The rate checks of other
record sizes are in the ``buffers`` run, so that a rate miss there leaves
these figures in place.

The ``workload`` run prints ``FIGURE cycles`` and the power window from which
``signoff`` takes the activity, ``FIGURE workload_from_ns`` and
``FIGURE workload_to_ns``. The window runs from the first W beat of the last
draw's third triangle to that of its second to last, 124 triangles in which
every slice runs at its four-view rate. The run also prints
``FIGURE workload_window_beats`` and ``FIGURE workload_window_cycles``, the W
beats and the ``clk`` cycles in the window, and fails unless both are 24
times its triangles.

Runs outside the bench list
---------------------------

Four more uses of the testbench are kept out of the bench list, which holds
the sign-off's limit of twelve runs. Continuous integration runs
``make sim-latency-sweep``, ``sim-latency-views03`` and ``sim-credit-wait``
beside the sign-off's function checks.

The latency sweep runs every view set at every line alignment (dword 0 to
7 of the first buffer's offset) with records of 1 to 4 dwords and one whole
vertex, for points, lines and triangles of 16-dword and of 8-dword vertices:
3,600 configurations. Each offers three primitives back to back from idle
into one buffer, the buffer in turn, with AXI always ready, and every
transfer is checked against the model. The vectors are in six runs
(``+test=latency_sweep_16_points`` to ``+test=latency_sweep_8_triangles``),
each of which prints every configuration over 24 cycles and
``FIGURE latency_sweep_cycles`` with the configuration of its worst figure.
``make sim-latency-sweep`` runs the six on ``THREADS`` at a time, prints the
worst figure over all with its configuration, and fails when a run fails or
the figure is over 24.

``+test=latency_views03`` measures the one configuration known to miss the
latency bound: views 0 and 3 into one buffer of a 1-dword record, for
triangles of 16-dword and 8-dword vertices and for lines of 16-dword
vertices, each from idle and in a stream of 36 primitives. It prints
``FIGURE latency_views03_cycles`` and fails when the figure is over 24.
You run it with ``make sim-latency-views03``, which fails on a miss. On the
RTL before the merge change of design review DR-18 the triangles of 16-dword vertices
took 25 cycles from idle and in the stream (22 for 8-dword vertices, 24 for
lines) and the run failed; with it they take 24 and the run passes.

``+test=credit_wait`` runs the outer slices out of input credits. Its
vectors give each beat a count of idle cycles that the attribute driver
holds before it. The run sends 16-dword triangles into four views with the
input idle for up to 14 cycles before one or two beats of each primitive,
because the admission counts decay while the slices wait for late beats,
and its last phase runs into the end of its buffer. The outer slices are at
0 credits in 17 of its cycles (a monitor in a scratch copy of the
testbench), and every transfer and the memory image match the model. You
run it with ``make sim-credit-wait``.

``+inner_idle=N`` makes the attribute driver leave a cycle idle with N%
probability before every beat of a primitive but its first, so that the
geometry engine's idle cycles fall inside primitives. The specification's
bound assumes consecutive beats, so with this option the vertex latency is
printed as ``FIGURE latency_idle_cycles`` and not judged, while every
transfer is still checked. ``make sim-latency-idle`` runs the ``latency``
run with it for the seeds in ``IDLE_SEEDS`` (1 to 5 by default) at
``IDLE_PERCENT`` (30 by default).

The ``latency`` run with idle cycles inside primitives gave these worst
vertex latencies for seeds 1 to 8 on the RTL of ``287d828``:

.. list-table::
   :header-rows: 1

   * - Idle percentage
     - Worst latency for each seed (cycles)
     - Worst over the seeds
   * - 10%
     - 24, 25, 23, 23, 24, 24, 24, 25
     - 25
   * - 20%
     - 30, 30, 27, 26, 25, 27, 27, 27
     - 30
   * - 30%
     - 27, 29, 28, 28, 29, 28, 28, 29
     - 29
   * - 50%
     - 38, 34, 37, 32, 34, 39, 34, 40
     - 40

Every transfer of these runs matched the model (``make sim-latency-idle``
with ``IDLE_SEEDS="1 2 3 4 5 6 7 8"``). At 10% the ``latency`` run's
mixed stream stays at 25. Streams of 16-dword triangles into views 0x8
or 0xC with a 2-dword record in buffer 1, or into views 0xD with a 1-dword
record in buffer 1 alone, were found outside the bench to reach 26 there,
so the interface specification gives 26 for that row. No bench run holds
those streams, so the figure is not checked here.

Gather width
------------

``make check-gather-width`` elaborates the slice with ``GATHER_DWORDS`` at 4
and at 8, in Verilator (``--lint-only``) and in the synthesis reader
(Yosys ``read_slang``). It passes only if both refuse 4 with the gather's
own error message and both elaborate 8. Verilator reports an elaboration
``$error`` as a warning under ``-Wno-fatal``, so the check makes that
warning an error. ``make check-gather-width-bad`` runs the same check on a
copy of the gather without its width check and passes only if the check
fails at width 4 in both tools and at no other point.

Not checked
-----------

* The ``scan_`` ports, which are 0 in the RTL, and the scan shift.
* Data in W byte lanes whose strobe is 0.
* The exact cycle in which ``attr_ready`` rises or falls, beyond the reset
  and disable rules and the first primitives from idle of the ``latency``
  run, and the admission counts themselves. Elsewhere they are seen only
  through the latency and rate figures.
* The slice ports. The slices are tested in place through the top level,
  whose merge masks each read bus with its dword enables and loads it only
  in cycles in which the scheduler expects a beat. A read bus that is not 0
  while its valid is 0 is therefore not seen.
* The rate of streams that the vertex store limits. The specification gives
  only a bound for them, so the testbench prints the rate and does not judge
  it.
* A ``STATUS`` write-one-to-clear in the same core cycle as a new event. The
  register path is asynchronous, so the testbench cannot place the two in one
  cycle on purpose.
* AHB-Lite BUSY and SEQ transfers. The master drives NONSEQ and IDLE only.
* ``ahb_hrdata`` outside the data phase of a read, and the AXI payload while
  its valid is 0.
* A random start state other than Verilator's random initial values in the
  ``reset_both`` run.
* The latency of other record sizes at every alignment and view set, and of
  several buffers at once, beyond the ``latency`` and ``buffers`` runs. The
  sweep enables one buffer at a time.

Mutants that survive
--------------------

``signoff``'s mutant check, with the default draw, passes at both levels.
The slice's draw is that of ``signoff run ... --only
lock,design,bench,mutants,coverage`` as CI runs it (into
``build/signoff/ci.xfb_slice``, run ci_dry6 on the merge of ``287d828``,
the slice RTL of this tree). The top's is that of ``signoff run signoff/xfb.toml --only
lock,design,bench,mutants -j 2`` on this tree (run m_sched45b, the RTL and
testbench of ``61bc885``), which catches 96.7% of the draw and 90.0% of the
control draw. Seven mutants survive:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Verdict
   * - slice 3
     - ``rtl/xfb_slice_in.sv`` line 60, the value loaded into
       ``input_plast`` inverted
     - Reaches no top port, proved (``plast_unread``)
   * - slice 108
     - the same load condition stuck at 0
     - As slice 3
   * - slice 96
     - ``rtl/xfb_gather.sv`` line 239, ``!rst_n`` stuck at 1 in
       ``gathered_load``, so the result register loads in every cycle
     - Changes no gather output, proved (``gather_load``)
   * - slice 32
     - ``rtl/xfb_gather.sv`` line 221, the reset of ``gathered_valid``
       removed
     - Changes no read bus output when every reset lasts 2 cycles or
       more, proved (``gather_reset``)
   * - top 27
     - ``rtl/xfb_gather.sv`` line 41 in slice 3, the entry of lane 0 for
       a 1-dword record at alignment 2 in the table of the next beat's
       lane positions never matches
     - Never used, proved (``sched_first``)
   * - top 93
     - ``rtl/xfb_attr_in.sv`` line 142, the room check also writes its
       result into entry 1 of the input FIFO
     - Open, no run reaches it and there is no proof
   * - top 92
     - ``rtl/xfb_sched.sv`` line 565, the lowest-buffer compare of the
       restart table entry of rank 3, buffer 0 and alignment 4 stuck at 1
     - Changes no entry under a held configuration, proved
       (``sched_lowest``)

The restart tables by rank renumbered the top's draw (the gather entry was
top 25 in run ci_dry4 and top 24 in run ci_dry2 on ``514a32a``, and the
input FIFO's entry was top 92 in the draws before the tables). The
registered lookups of the W beat count renumbered it again (the gather
entry was top 26 in run m52b). Their draw also holds top 21, bit 1 of
``lines_base`` for buffer 0 and rank 1 (``rtl/xfb_sched.sv`` line 519)
stuck at 0, which survived before the ``latency`` run's phases 32 and 33
and is caught by them now, at the admission rule.

Top 92 can only matter while buffer 0 is enabled and ``first_buf``, which
is registered from the buffer enables, is not yet 0. That lasts for the one
cycle after a write that enables buffer 0. Shaping registers take writes
only while the unit is disabled and idle, and the settle check holds every
room check 8 cycles or more after a configuration change, so no stream can
kill it. ``sched_lowest`` proves the entry's condition under a held
configuration.

The merge change of design review DR-18 removed the merge's join stage and
its term of ``STATUS.IDLE``, so the earlier draw's top mutant 11 no longer
exists, and its undecided proof ``merge_idle`` was removed with its harness.

The proofs are in ``scripts/prove_unreachable.py`` with their harnesses in
``tests/cases/formal/``. The script reads the RTL with ``FORMAL`` defined,
which leaves out the scheduler's charge check (the assertion that
``prim_wbeats`` and ``prim_lead`` equal the unregistered lookups at every
kept room check and in the cycle before it). abc pdr does not close that
check within the proofs' limit of 2,400 s, so it is checked in every bench
run instead, and the ``latency`` run holds a kept check whose next cycle
reads the charge. ``make prove-unreachable`` runs them and fails
unless every proof passes, and ``make prove-unreachable-bad`` runs each on
a bad input, which must fail. On this tree (the RTL of ``c077afb``) the
seven proofs pass in 1,545 s together, and each of the seven bad inputs
fails at its claim (393 s in all). A counterexample counts
only when the Yosys simulator, replaying it, reports the assertion that it
fails.

.. list-table::
   :header-rows: 1

   * - Proof
     - What it proves
     - Bad input
   * - ``plast_unread``
     - On the flattened top, no output port is in the fan-out of any of
       the four ``u_in.input_plast`` registers (Yosys selection of the
       output cone).
     - Slice 0's ``input_vlast``, which reaches ``axi_wdata``
   * - ``gather_load``
     - In a slice command register and gather under free stimulus, the
       result register's clock gate skips a load only when the lanes
       equal what the register holds, by k-induction over 16 solver steps,
       8 clock cycles (SBY, smtbmc).
     - The gather without its reload after the last beat
   * - ``gather_reset``
     - A slice command register, gather and read bus register, and a second
       set whose gather loads ``gathered_valid`` from ``lane_valid`` in
       reset as well, side by side on one free stimulus with every reset
       lasting 2 cycles or more, give the same read bus in every cycle and
       the same gathered beat whenever the reset is not in effect (SBY,
       abc pdr).
     - Resets of one cycle
   * - ``sched_first``
     - In the scheduler under free stimulus and any constant
       configuration, view 3's next command after a first beat of a
       1-dword record at alignment 2 is a first beat (SBY, abc pdr).
     - The same claim at alignment 6
   * - ``sched_settle``
     - In the same environment, with every room check 8 cycles or more
       after an offset write, the scheduler's settle check holds: no room
       check reads a table or a room whose configuration inputs changed in
       the last 8 cycles (SBY, abc pdr).
     - Room checks 7 cycles after an offset write, where the check must
       fire
   * - ``sched_lowest``
     - In the scheduler under free stimulus without room checks, with the
       configuration of the first cycle held, buffer 0 is ``first_buf`` in
       every cycle in which it is enabled and rank 3's restart entries are
       on (SBY, abc pdr).
     - Buffer enables that change in any cycle
   * - ``stage_write``
     - The staging store and the same unit with one write select for all
       eight banks, side by side on one free stimulus after a reset, give
       every SRAM the same enable, write flag and address, and the same
       data whenever it writes (SBY, abc pdr).
     - Each bank's write select with the bank parity inverted

``stage_write`` covers no mutant. Each staging bank selects its write data
from registers alone, and the proof shows that every write still carries
the data that one select on ``hold_write`` for all banks gives. The
reference unit is ``tests/cases/formal/xfb_stage_shared_bus.sv``, generated
from ``rtl/xfb_stage.sv`` at commit ``16a224d`` by the command in its
header. The proof fails if a later change gives any SRAM other requests
than that unit does. The
memory contents and ``rd_data`` are not compared, because none of the
compared signals depends on them.

The primitive-last flag (slices 3 and 108) is carried from ``in_plast``
through the input register to ``ft_far_in_plast``, but no slice logic reads
it and the outer slices' ``ft_far_in_plast`` is left open at the top. The
flag and its register serve no function. They stay because the slice's
port list is frozen with the RTL, so removing them is an RTL change. The
mutant check judges equivalence at the slice's own ports, where
``ft_far_in_plast`` is an output, so it cannot set these mutants aside,
while the bench, which runs the slices inside the top, cannot see them.

For slice 96 the proof covers every clock: the gated register and the
mutant's free-running load hold the same value in every cycle, so no
output changes. The proof needs the slice's reset to last four cycles or
more (the slice sees at least 16 at the specification's minimum). With a
reset of two cycles that cuts a command, the register keeps the command's
lanes while ``beat_valid`` is 0, and the mutant would clear them, as a
first run of the proof with a two-cycle reset showed. The clock gate is
modelled by the kit cell's function in ``tests/cases/formal/icg_model.sv``.

Slice 32 leaves ``gathered_valid`` loading ``lane_valid`` while the reset
is in effect. Since the reset clears ``lane_valid``, the flag can differ
only in the first cycle of a reset that cuts a command, and there
``rst_n`` is still 0, so both the gather's result register and the read
bus register load and ``out_valid`` is cleared. After a reset of one cycle
the mutant puts the cut command's beat on the read bus, which is what the
bad input of ``gather_reset`` finds. The slice's reset passes a register
in the top and one in the slice and lasts as long as ``rst_n``, at least
16 cycles at the specification's minimum. The proof's harness also claims
that every other register and both clock gate latches of the two sets are
equal. Those claims hold as well and let abc pdr finish in about 12
minutes, where the bare comparison of the outputs took 31.

Top 26 is the comparison of lane 0's dword after the first eight
(8 less the alignment) with 6 for a 1-dword record. Dword 6 has bit 2
set, so with that bit stuck at 0 the entry never matches, and lane 0 gets
vertex 0 in place of vertex 3, past the last, for the next beat. Only
alignment 2 gives dword 6 in lane 0. The mutant changes only the lane
positions that a first beat leaves for the next beat of the same replica,
and the gather reads them only for a beat whose ``command_first`` is 0. Slice 3's commands pass through registers
alone, in order, from the scheduler, so the proof on the scheduler's
outputs covers the gather. The proof takes the record size from the
scheduler's own configuration input, which is the value that the slices'
layout registers hold while primitives flow. The configuration is held
constant in the proof, because the shaping registers change only while the
unit is disabled and idle, when the scheduler holds no primitive.

Top 93 shows only if, at the room check of a primitive whose first beat is
in entry 0 of the input FIFO, entry 1 still holds the last beat of the
primitive before, that beat waits for a slice credit in that cycle, and the
checked primitive overflows. The mutant then drops that beat. A monitor in a
scratch copy of the testbench found a slice without a credit in one cycle of
the twelve bench runs, in ``write_rule``, which holds the input inside a
primitive, and never at a room check. The outer slices return a credit 11 to 13
cycles after its beat is sent, and the admission counts space the
primitives so that 8 credits cover them. The ``credit_wait`` run (see Runs
outside the bench list) leaves the outer slices without a credit.

That run still does not reach top 93, and the mutant passes it (the
sign-off's mutant bench in ``build/signoff/top_mutants_after``, run with
``+test=credit_wait +signoff_mutant=92``, its number in that draw). In 22 scratch runs of 30 random
configurations each (10,560 room checks), with idle patterns of this kind
and AXI profiles from ready to heavy backpressure, no room check found the
other FIFO entry holding a beat that waited for a credit. Before the next
boundary is admitted, the room check must lie 8 cycles back or more
(``w_busy`` starts at ``L + T``, 31 cycles or more for 16-dword
triangles), and by then the credits of the primitive's own early beats have
returned. A waiting last beat therefore also needs the previous primitive's
late beats still in the slices, which only the store port's reads at a
slice's release can delay, and no run lined these up. A proof would need
the attribute input, the scheduler's admission counts and every slice's
input buffer and store port together. Top 93 stays open as a weakness of
the bench.

A second search in scratch copies of the testbench counted the credits
outstanding at each room check. Over 1,350 random runs (56,700 room checks),
hill climbs on the idle pattern (10,800 evaluations) and a grid of 1,694
late-beat timings, at most 6 of the 8 credits were outstanding, where the
mutant needs all 8, and no room check found the other FIFO entry valid.
With ``u_attr_in.credit_ok`` forced low in a scratch bench from one
primitive's last beat to the next primitive's overflowing room check, the
unmutated RTL passed and the mutated copy dropped the beat (BENCH FAIL). So
the mutant is visible once that state exists, and no port sequence found
reaches it. Forcing an inner signal is outside what the sign-off bench
allows, so none of this is a test.
