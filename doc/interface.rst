Haven-XFB interface
===================

Haven-XFB takes vertex attribute beats from the geometry engine, makes one
transformed copy of each vertex for every enabled view, formats the copies
into the enabled stream-out buffers and writes them to memory over AXI4.
This document gives what you see at the ports and registers of the top level
(``xfb``) and of the slice partition (``xfb_slice``). It is written so that a
testbench can be built from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Runs everything except the AHB-Lite slave.
   * - ``rst_n``
     - in
     - Core reset, active low. Also the ARESETn of the AXI4 interface.
   * - ``hclk``
     - in
     - Fabric clock, 400 MHz, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - Fabric reset, active low.

Each reset passes two flip-flops of its own clock before the logic behind it
uses it, both when it falls and when it rises. If E1 is the first rising edge
of that clock at which the port has its new level, the logic acts on that
level from E3. A reset therefore takes effect two cycles after the port falls
and ends two cycles after it rises. A port that changes within a setup time of
an edge can be seen one edge later. The slices take the core reset from a
register in the top and one in the slice, two ``clk`` cycles after the rest
of the core. The AHB-Lite slave sees the core reset through two flip-flops of
``hclk``, so at that port it takes effect and ends two ``hclk`` cycles after
``rst_n`` falls and rises.

In ``scan_mode`` the synchronizers are bypassed, so the top's logic acts on
each reset from E1. The slices' two registers are not bypassed, and the
slices still take the core reset two ``clk`` cycles later.

At the ports, with E1 counted on the clock in the second column:

.. list-table::
   :header-rows: 1

   * - Port
     - Reset and clock
     - When the port falls
     - When the port rises
   * - ``attr_ready``
     - ``rst_n``, ``clk``
     - 0 after E3
     - 1 after E8 at the earliest, so the first beat is accepted at E9 or
       later
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``
     - ``rst_n``, ``clk``
     - 0 after E3
     - ``axi_bready`` 1 after E3
   * - AHB-Lite slave
     - ``rst_n``, ``hclk``
     - ERROR for an access whose address phase is sampled at E3 or later
     - an address phase sampled at E1 or E2 gets ERROR, one sampled at E3 or
       later is served
   * - AHB-Lite slave
     - ``hresetn``, ``hclk``
     - ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0 after E3
     - an address phase sampled at E1 or E2 is held and served, one sampled
       at E3 or later is served

The minimum reset lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clocks that must run
   * - ``rst_n``
     - 16 cycles of ``clk`` and 4 cycles of ``hclk``
     - both
   * - ``hresetn``
     - 4 cycles of ``hclk``
     - ``hclk``

The ``clk`` length covers the synchronizer (2), the reset pipeline to the
slices (2) and every pipeline that must drain to a known state. The
``hclk`` length covers the synchronizer of the core reset into the fabric
domain (2 cycles) plus one cycle to drop the request.

A core reset alone clears every register on ``clk`` except the held address,
write data and read data of the register handshake. While it is in effect:

* ``attr_ready`` is 0, so no attribute beat is accepted.
* ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are 0. Bursts that were
  in progress are abandoned. The L2 fabric must reset this master's port with
  the same ``rst_n``.
* The AHB-Lite slave answers every access with ERROR.
* Every register returns to its reset value. Write offsets, counters and
  sticky flags are 0.

A fabric reset alone clears the AHB-Lite slave and its half of the register
handshake. It drops the request of an access in progress. If the core has
already seen that request, the core completes the access (a write changes the
register) and the response is lost. A fabric reset never changes a register.
While it is in effect, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 unless
an address phase is held.

The AMBA 3 AHB-Lite Protocol Specification (section Reset) lets a master
reset by ``hresetn`` leave IDLE at the first edge at which it sees
``hresetn`` high, so its first address phase is sampled at E2, before the
slave's reset ends. The slave therefore takes an address phase that it
samples while the fabric reset is in effect and holds it with
``ahb_hreadyout`` at 0. When the reset ends, the access is served as if its
address phase were sampled then, with one or two more wait states. If the
reset is still in effect two edges after the address phase, the hold is
dropped: ``ahb_hreadyout`` returns to 1 with OKAY and the access has no
effect. That happens only when a master starts a transfer before it has seen
``hresetn`` high, which the protocol does not allow.

After either reset ends, the first access on each port is served. An
attribute beat offered in the first cycle in which ``attr_ready`` is 1 again
is accepted. The first AHB-Lite access after a fabric reset is served like
any other, so it gets ERROR while the core reset is in effect at that port.

Attribute input
---------------

The attribute input is a valid/ready interface on ``clk``. A beat transfers
in each cycle in which ``attr_valid`` and ``attr_ready`` are both 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``attr_valid``
     - in
     - 1
     - Beat valid.
   * - ``attr_ready``
     - out
     - 1
     - Beat accepted in this cycle if ``attr_valid`` is 1. Registered.
   * - ``attr_data``
     - in
     - 256
     - Eight dwords of one vertex. Dword ``i`` is ``attr_data[32*i+31:32*i]``.
   * - ``attr_sop``
     - in
     - 1
     - First beat of a primitive.
   * - ``attr_eop``
     - in
     - 1
     - Last beat of a primitive.

A vertex is one beat (8 dwords) or two beats (16 dwords, dwords 0 to 7 in the
first beat), as ``CONFIG.VTX16`` sets. A primitive is ``CONFIG.VERTS``
vertices. The unit frames primitives by counting beats, and the sideband is
only checked. A beat whose ``attr_sop`` is not 1 exactly on the first beat of
a primitive, or whose ``attr_eop`` is not 1 exactly on the last beat, sets
``STATUS.SIDEBAND``. The beat is processed by the count as if its sideband
were correct.

``attr_ready`` follows these rules:

* It is 0 while the core reset is in effect and for 6 cycles after it ends,
  which is 4 cycles after the slices leave their reset.
* In the middle of a primitive it is 1 unless the slices' input buffers are
  full. A disable never stops a primitive that has started.
* At a primitive boundary it is 1 exactly when ``CTRL.ENABLE`` is 1, the
  input buffers are not full and the admission rule below lets the next
  primitive in.

Admission
~~~~~~~~~

The geometry engine's primitive-order FIFO is sized for a vertex latency of
24 cycles, so the unit holds the next primitive back while it could not meet
that latency. It keeps two counts of cycles, ``w_busy`` and ``port_busy``.
Each is decremented by one in every cycle in which it is above 0. A
primitive is checked for room in the cycle after its first beat is accepted,
and a primitive that is written is charged to both counts there:

* ``w_busy`` becomes ``max(w_busy, L) + T``. It is not decremented in the
  cycle after one in which ``axi_wvalid`` is 1 and ``axi_wready`` is 0, nor
  in the cycle after one in which the scheduler closes no line for the merge
  while a further primitive waits behind the one that it emits.
* ``port_busy`` grows by ``2B``, one write and one read of each input beat
  in every slice.

A primitive's charge first shows in the counts two cycles after its first
beat is accepted, and at a primitive boundary ``attr_ready`` in a cycle
compares the counts of that same cycle. It is 1 there only if
``w_busy <= 24 - X`` and ``port_busy <= 7``. ``w_busy`` in a cycle
therefore bounds the latency that the W work ahead gives the first beat of
a primitive accepted in that cycle, and ``X`` leaves room for its later
vertices. After the beat of a primitive of one beat, ``attr_ready`` is 0 for
one cycle, so that the primitive is counted before the next boundary. A
discarded primitive (see Overflow) is never broadcast to the slices and adds
nothing to either count.

The terms are computed from the configuration and from the offsets at which
the primitive is written. ``R`` is ``LAYOUT.DWORDS`` of the lowest enabled
buffer, ``V`` the vertices of a primitive and ``C`` the beats of a vertex (1,
or 2 with ``CONFIG.VTX16``). An outer view is view 2 or 3.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - ``B``
     - Input beats of a primitive, ``C * V``.
   * - ``N``
     - W beats of the primitive at its own offsets.
   * - ``M``
     - Beats of one view at the worst alignment, the sum over the enabled
       buffers of ``floor((V * DWORDS[b] + 14) / 8)``.
   * - ``G``
     - The largest ``2 v(k) - k`` for ``k`` from 0 to 5, where
       ``v(k) = min(V - 1, floor((8k + 7) / R))`` is the last vertex that
       beat ``k`` of the first replica needs.
   * - ``H(a)``
     - The largest ``C v(k) - k`` for ``k`` from 0 to 5, with
       ``v(k) = min(V - 1, floor((8k + 7 - a) / R))``, for a replica in the
       lowest enabled buffer whose first dword is dword ``a`` of its line.
   * - ``P(v)``
     - The restart of view ``v``'s slice after the primitive: the W beats
       of the primitive up to and including the last one that holds a
       record of view ``v``, less the W beats of the next primitive ahead of
       the first one that holds a record of view ``v``, plus ``3 + C`` and
       plus ``H(a)`` of view ``v``'s replica in the next primitive. The next
       primitive is the one written at the offsets after this one.
   * - ``S``
     - The largest ``P(v)`` of the enabled views when an outer view is
       enabled, or 0 when none is.
   * - ``X``
     - The largest of 0, ``floor((7 + R) / 8) - C`` if ``V`` is 2 or 3,
       and ``floor((7 + 2R) / 8) - 2C`` if ``V`` is 3.
   * - ``L``
     - ``14 + H(a)`` of the lowest view's replica, plus 4 when the lowest
       enabled view is outer, or else plus 3 when an outer view is
       enabled. With one buffer enabled, ``L`` is at least ``18 + H(a)`` of
       each outer view whose replica starts in the primitive's first line,
       and ``17 + H(a)`` of one that starts in its second line. When an
       outer view is enabled and ``T`` exceeds ``N``, ``L`` is one more.
   * - ``T``
     - The largest of ``N``, ``M + 5 + G`` and ``S``.

``L`` is the start-up time that ``w_busy`` allows for a primitive that
finds the unit idle, whose first W beat then leaves within ``L + 2`` cycles
of its first beat. ``H`` covers the wait for the vertices that a view's
first beats need. An outer view's broadcast, commands and status pass one
register in the inner slice each way, so its slice starts a primitive 4
cycles later than an inner one. An inner view's command that follows an
outer one within two cycles takes a path 2 cycles longer, and a primitive
that starts on the direct path leaves up to 3 W cycles empty where it
changes to the longer one. While an outer view is enabled, every slice
therefore restarts on the longer path. After its last command of a
primitive, a slice shows the next primitive's first vertex loaded
``4 + C`` cycles later on the longer path, and ``2 + C`` cycles later on
the direct path, when that primitive is already in its store. A row that
reaches the slice in the cycle in which it releases its primitive, or
later, is loaded as it arrives, and one cycle after the release at the
earliest. ``M + 5 + G`` is the cycles that the busiest slice needs for its
own beats and to reload its primitive register on the direct path.
``P(v)`` is the cycles from view ``v``'s first beat of the primitive to
its first beat of the next one that its slice needs, since W carries the
beats between its last beat and the next first one while the slice
reloads, and the first beats of its next replica then wait for their
vertices. The lowest view's ``P(v)`` never exceeds ``M + 5 + G``. When a
restart or ``M + 5 + G`` sets ``T``, the next primitive can reach the
lowest view's slice in the cycle of its release, and the extra cycle of
``L`` covers the later load. ``X`` is the number of cycles by which the
record of a later vertex can trail its first input beat.

Throughput
~~~~~~~~~~

The admission rule accepts a primitive at most every ``max(T, 2B)`` cycles,
and the W channel carries its ``N`` beats in that time. With the input not
the limit, the W channel carries one beat per cycle when every primitive's
``N`` is at least ``2B``, at least ``M + 5 + G`` and at least ``S``, the
slices' restart. For example, views 0 and 2 with points of 16-dword
vertices into buffers 0 and 1 at dword 1 of a line meet it exactly with an
8-dword record in buffer 0 and a 16-dword record in buffer 1 (``N = 10``,
``M + 5 + G = 10``, ``S = 10``), while a 4-dword record in buffer 0
(``N = 9``, ``M + 5 + G = 10``) leaves at least one W cycle of every 10
empty. Views 1 and 2 with lines of 8-dword vertices into buffers 0 and 1 at
byte offsets 4 and 20, with records of 14 and 6 dwords, give ``N = 14``
and ``S = 11`` and run at one beat per cycle. For triangles of 16-dword
vertices into one buffer with a 16-dword record ``G`` is 0, and the rule
holds with any two or more views. Such triangles run at:

.. list-table::
   :header-rows: 1

   * - Views
     - W beats a triangle
     - Cycles a triangle
   * - 4
     - 24
     - 24
   * - 3
     - 18
     - 18
   * - 2
     - 12
     - 12
   * - 1
     - 6
     - 12

In the other cases a primitive takes ``max(T, 2B)`` cycles or more. The
cycles that the scheduler loses while a further primitive waits are added
to ``w_busy`` a second time, so such streams can run a little slower.

Latency
~~~~~~~

Without backpressure on AXI, the first W beat that holds the record of a
vertex for the lowest enabled view, in the first enabled buffer, leaves
within 24 cycles of the cycle in which the vertex's first beat was accepted.
With view 0 enabled this is view 0's record. The bound assumes that the
geometry engine offers each primitive's beats in consecutive cycles, since a
first W beat that holds records of later vertices waits for them.

With idle cycles inside a primitive the bound does not hold, and no fixed
bound replaces it. A vertex then waits for the primitive's later beats, and
the admission counts charge a primitive's W beats at its room check, before
its late beats arrive. Size the geometry engine's primitive-order FIFO from
the figures below, measured by the bench's ``latency`` run with the input
held idle before each beat but the first of a primitive
(``make sim-latency-idle``, 8 seeds each). The 10% row also covers
16-dword triangles into views 0x8, 0xC or 0xD with a short record in
buffer 1, which reach 26 cycles there.

.. list-table::
   :header-rows: 1

   * - Idle cycles inside a primitive
     - Worst latency (cycles)
   * - 10% of the beats after the first
     - 26
   * - 20%
     - 30
   * - 30%
     - 29
   * - 50%
     - 40

Position transform and viewport index
-------------------------------------

Each view ``v`` has its own FP32 offset ``VIEW_OFFSET[v]``. Its copy of a
vertex replaces the clip-space x (dword 0) by ``x + VIEW_OFFSET[v] * w``,
where w is dword 3. The operation is a fused multiply-add:

* The exact product and sum are rounded once, to nearest with ties to even.
* A denormal input (x, w or the offset) is taken as zero of its own sign.
* The result is rounded as if the exponent range had no lower bound. A
  result below 2\ :sup:`-126` in magnitude is replaced by zero of its sign.
* A result that overflows is infinity of its sign.
* An invalid operation (infinity times zero, or infinities of opposite sign
  added) and any NaN input give the canonical NaN, ``0x7FC00000``.
* An exact zero sum is +0, except that (-0) + (-0) is -0.

When ``CONFIG.VP_EN`` is 1, dword ``CONFIG.VP_DWORD`` of the copy is then
replaced by the view's viewport index ``VIEW_VPI[v]`` (zero-extended). If
that dword is 0 the viewport index wins over the transformed x.

Records and buffers
-------------------

Each of the four stream-out buffers ``b`` has a base address, a size in
bytes, a write offset in bytes and a record layout. The record is
``LAYOUT[b].DWORDS`` dwords (1 to 16). Slot ``s`` of the record holds dword
``MAP[b].SLOT[s]`` (0 to 15) of the vertex copy. With 8-dword vertices a
slot that selects dword 8 or above holds 0, also where ``VP_DWORD`` selects
that dword.

A replica is one (primitive, view, buffer). Its data is the records of the
primitive's vertices in order, packed back to back. Replicas are emitted in
API order: primitives in order, for each primitive the enabled views in
increasing order, and for each view the enabled buffers in increasing order.

Overflow
~~~~~~~~

When a primitive's first beat is accepted, every enabled buffer ``b`` is
checked for room:

``OFFSET[b] + views * VERTS * DWORDS[b] * 4 <= SIZE[b]``

The sum is formed without wrapping, so an offset written above the size
always overflows. Addresses are ``BASE[b] + OFFSET[b]`` modulo 2\ :sup:`40`.

If every enabled buffer has room, each ``OFFSET[b]`` advances by that amount
and both ``PRIM_NEEDED`` and ``PRIM_WRITTEN`` count the primitive. If any
buffer lacks room, the primitive is discarded: nothing of it is written to any
buffer, no offset changes, ``STATUS.OVERFLOW[b]`` is set for each buffer that
lacked room, and only ``PRIM_NEEDED`` counts it. The next primitive is checked
in the same way. Every primitive has the same size under one configuration,
so every primitive after an overflow is discarded too until software makes
room.

With no view or no buffer enabled, no buffer is checked, and a primitive is
accepted, writes nothing, and counts in both counters.

AXI4 write master
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``axi_awvalid``
     - out
     - 1
     -
   * - ``axi_awready``
     - in
     - 1
     -
   * - ``axi_awaddr``
     - out
     - 40
     - Byte address of the first byte of the burst.
   * - ``axi_awlen``
     - out
     - 8
     - Beats minus one.
   * - ``axi_wvalid``
     - out
     - 1
     -
   * - ``axi_wready``
     - in
     - 1
     -
   * - ``axi_wdata``
     - out
     - 256
     - In the beat for the 32-byte line at address ``32 * n``, byte lane
       ``i`` carries address ``32 * n + i``.
   * - ``axi_wstrb``
     - out
     - 32
     - Byte strobes, always in groups of four.
   * - ``axi_wlast``
     - out
     - 1
     -
   * - ``axi_bvalid``
     - in
     - 1
     -
   * - ``axi_bready``
     - out
     - 1
     - 1 whenever the core is out of reset.
   * - ``axi_bresp``
     - in
     - 2
     -

The master has no AWID, AWSIZE, AWBURST, AWLOCK, AWCACHE, AWPROT or AWQOS
ports. The interconnect must supply the AXI4 defaults: ID 0, a size of 32
bytes, INCR bursts, normal non-secure data access, and no lock, cache or QoS
attributes.

Bursts are formed as follows:

* With one buffer enabled, each written primitive is one burst, which holds
  the replicas of all enabled views in view order (the combined write). Its
  address is ``BASE + OFFSET`` as the offset stood before the primitive.
* With more than one buffer enabled, each replica is its own burst, in
  emission order, at ``BASE[b]`` plus the buffer's offset at the start of
  the replica.
* A burst that would cross a 4 KB address boundary is split there into two
  bursts. The second starts on the boundary.
* A burst covers exactly its bytes. Its first beat is the 32-byte line that
  holds its first byte and its last beat the line that holds its last byte.
  Strobes are 1 only for the burst's own bytes. A partial last beat is
  written with its strobes when the burst ends, and is never held for the
  next burst. The next burst can write the rest of that line with its own
  first beat.

W beats follow AW order. A burst's first W beat is sent no earlier than the
cycle after its AW handshake. Up to 32 bursts can be outstanding (AW accepted, no B yet).
A B response other than OKAY sets ``STATUS.BRESP`` and increments
``BRESP_COUNT``, and writing goes on.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     -
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address within the unit's 4 KB.
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE and BUSY are ignored, NONSEQ and SEQ start an access.
   * - ``ahb_hwrite``
     - in
     - 1
     -
   * - ``ahb_hsize``
     - in
     - 3
     - Only 2 (32 bits) is supported.
   * - ``ahb_hwdata``
     - in
     - 32
     -
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready, from the interconnect.
   * - ``ahb_hreadyout``
     - out
     - 1
     -
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR.
   * - ``ahb_hrdata``
     - out
     - 32
     -

The registers live in the core domain. Each access is carried there by a
four-phase request and acknowledge handshake, so it takes a few wait states
(about 4 ``hclk`` cycles at the nominal clocks). An access gets a two-cycle
ERROR response when:

* ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0,
* the address is not in the register map,
* it writes a shaping register while ``CTRL.ENABLE`` is 1 or
  ``STATUS.IDLE`` is 0 (the register is unchanged),
* the core reset is in effect at the AHB-Lite port (see Clocks and resets)
  when the access starts, or takes effect there before the access has
  received its acknowledge.

A write to a read-only register is ignored and answered OKAY. A core reset
that takes effect after the acknowledge leaves the response as it was, with
the data loaded before the reset.

Registers
---------

All registers are 32 bits, reset to 0 unless stated. Addresses are byte
offsets. Access: RW, RO, W1C (write 1 to clear), S (shaping: writable only
while ``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1). Bits outside the
listed fields read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - Reads 0x58464231.
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - bit 0 ``IDLE`` (RO), bits 7:4 ``OVERFLOW[3:0]`` (W1C), bit 8
       ``BRESP`` (W1C), bit 9 ``SIDEBAND`` (W1C).
   * - 0x00C
     - ``CONFIG``
     - S
     - bits 3:0 ``VIEW_EN``, bits 7:4 ``BUF_EN``, bits 9:8 ``VERTS``
       (0 and 1 mean one vertex), bit 12 ``VTX16``, bit 16 ``VP_EN``, bits
       23:20 ``VP_DWORD``.
   * - 0x010
     - ``BRESP_COUNT``
     - S
     - Error responses received.
   * - 0x018, 0x01C
     - ``PRIM_NEEDED`` low, high
     - S
     - Primitives accepted.
   * - 0x020, 0x024
     - ``PRIM_WRITTEN`` low, high
     - S
     - Primitives written to every enabled buffer.
   * - 0x040 + 0x20 b
     - ``BASE_LO[b]``
     - S
     - Address bits 31:2. Bits 1:0 read 0.
   * - 0x044 + 0x20 b
     - ``BASE_HI[b]``
     - S
     - bits 7:0, address bits 39:32.
   * - 0x048 + 0x20 b
     - ``SIZE[b]``
     - S
     - Size in bytes. Bits 1:0 read 0.
   * - 0x04C + 0x20 b
     - ``OFFSET[b]``
     - S
     - Write offset in bytes. Bits 1:0 read 0.
   * - 0x050 + 0x20 b
     - ``LAYOUT[b]``
     - S
     - bits 3:0 ``DWORDS`` minus one.
   * - 0x054 + 0x20 b
     - ``MAP_LO[b]``
     - S
     - Slot ``s`` (0 to 7) in bits ``4s+3:4s``.
   * - 0x058 + 0x20 b
     - ``MAP_HI[b]``
     - S
     - Slot ``s`` (8 to 15) in bits ``4(s-8)+3:4(s-8)``.
   * - 0x0C0 + 0x8 v
     - ``VIEW_OFFSET[v]``
     - S
     - FP32 offset of view ``v``.
   * - 0x0C4 + 0x8 v
     - ``VIEW_VPI[v]``
     - S
     - bits 3:0, viewport index of view ``v``.

Every other address from 0x000 to 0xFFF is unmapped.

``CTRL.ENABLE`` can be written at any time. Clearing it takes effect at the
next primitive boundary: a primitive that has started is accepted to its last
beat and written, and ``attr_ready`` then stays 0. ``STATUS.IDLE`` is 1 when
no primitive is partly accepted, nothing accepted is still in the pipeline,
every W beat has been sent and every B response received.

``OFFSET[b]`` reads the offset after the last accepted primitive, so after
the unit has gone idle it is where the next primitive will be written.

The 64-bit counters are read in two accesses. A read of the low word
captures the high word in the same core cycle, and a read of the high word
returns that captured value. Each counter has its own capture register,
which resets to 0. Read the low word first. A write of the low or high word
sets only that half.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter increment in the same core cycle as a write of that counter
     - Cannot happen, because counters are shaping registers and the unit is
       idle.
   * - ``STATUS`` W1C write in the same cycle as a new overflow, B error or
       sideband error
     - The flag is 1 afterwards. The new event wins.
   * - ``BRESP_COUNT`` at 0xFFFFFFFF and another error
     - The count wraps to 0.
   * - Read of ``PRIM_NEEDED`` low in the cycle a primitive is accepted
     - The low word and the captured high word are both the values after the
       increment, or both before it. They are never mixed.
   * - Two buffers' bursts ready in one cycle
     - Cannot happen. Bursts are formed in emission order.
   * - AW and W of one burst ready together
     - AW is issued first. W follows in a later cycle.
   * - Read of ``OFFSET[b]`` or ``STATUS`` in the cycle that changes it
     - The value before or after the change. Either is correct.
   * - A slice's store write and primitive load in one cycle
     - The order inside the slice is free. It is not visible at the ports.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Clock gates pass the clock while it is 1.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 20
     - Chains 0 to 15 are slice chains (slice ``n`` has chains ``4n`` to
       ``4n+3``), 16 to 18 the top's ``clk`` flops, 19 its ``hclk`` flops.
   * - ``scan_out``
     - out
     - 20
     -

In the functional mode ``scan_en`` and ``scan_mode`` are 0. In the RTL the
scan outputs are 0. The chains are inserted by the flow.

Slice partition
---------------

The slice ``xfb_slice`` serves one view. Its instance ``u_sliceN`` serves
view ``N``. Slices 0 and 1 sit next to the center and carry the broadcast,
commands, configuration and read bus of slices 2 and 3 through one register
stage each way (the feedthrough). Every slice has the same ports. The outer
slices' far feedthrough ports are unused: the top ties their inputs to 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` is synchronous to ``clk``, from the top's reset pipeline.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Four chains.
   * - ``in_valid``
     - in
     - 1
     - Broadcast beat valid.
   * - ``in_data``
     - in
     - 256
     - Broadcast beat.
   * - ``in_vlast``
     - in
     - 1
     - Last beat of a vertex.
   * - ``in_plast``
     - in
     - 1
     - Last beat of a primitive.
   * - ``in_credit``
     - out
     - 1
     - One pulse for each input buffer entry freed.
   * - ``cmd_valid``
     - in
     - 1
     - Produce one output beat.
   * - ``cmd_first``
     - in
     - 1
     - First beat of a replica. ``cmd_buf`` and ``cmd_align`` are valid.
   * - ``cmd_done``
     - in
     - 1
     - Last beat that this slice produces for the current primitive.
   * - ``cmd_buf``
     - in
     - 2
     - Buffer of the replica.
   * - ``cmd_align``
     - in
     - 3
     - Dword position in the beat of the replica's first dword.
   * - ``stat_seq``
     - out
     - 1
     - Parity of the primitive held in the primitive register, 0 after
       reset.
   * - ``stat_vcount``
     - out
     - 2
     - Vertices of that primitive fully loaded (0 to 3).
   * - ``out_valid``
     - out
     - 1
     - Read bus beat valid.
   * - ``out_data``
     - out
     - 256
     - Read bus beat, 0 when ``out_valid`` is 0.
   * - ``out_dwen``
     - out
     - 8
     - Dword enables, 0 when ``out_valid`` is 0.
   * - ``cfg_valid``
     - in
     - 1
     - Configuration write.
   * - ``cfg_addr``
     - in
     - 4
     - Slice register, see below.
   * - ``cfg_data``
     - in
     - 32
     -
   * - ``ft_near_cmd_*``, ``ft_near_cfg_*``
     - in
     - as ``cmd_``, ``cfg_``
     - The outer slice's commands and configuration, on the center edge.
   * - ``ft_near_out_*``, ``ft_near_stat_*``, ``ft_near_credit``
     - out
     - as ``out_``, ``stat_``, ``in_credit``
     - The outer slice's read bus, status and credits, on the center edge.
   * - ``ft_far_in_*``, ``ft_far_cmd_*``, ``ft_far_cfg_*``
     - out
     - as ``in_``, ``cmd_``, ``cfg_``
     - Broadcast, commands and configuration for the outer slice, on the far
       edge.
   * - ``ft_far_out_*``, ``ft_far_stat_*``, ``ft_far_credit``
     - in
     - as ``out_``, ``stat_``, ``in_credit``
     - The outer slice's read bus, status and credits, on the far edge.

Every feedthrough is exactly one register stage. While a valid is 0, the
payload beside it is undefined, except that the read bus is 0.

Slice timing
~~~~~~~~~~~~

* The input buffer holds 8 beats. The top starts with 8 credits for each
  slice and sends a beat only while every slice has a credit.
* The slice's gather width ``GATHER_DWORDS`` is 8 dwords, and any other
  value stops elaboration. A slice gathers one beat a cycle and takes a
  command in every cycle.
* A command beat present on ``cmd_`` in cycle ``t`` gives its read bus beat
  on ``out_`` in cycle ``t + 4``. The top issues an outer slice's commands
  two cycles earlier, so that beats from all slices reach the merge in issue
  order.
* Command beat ``k`` of a replica with alignment ``a`` and record size ``R``
  carries replica dwords ``8k - a`` to ``8k + 7 - a``. Lane ``j`` of the beat
  holds replica dword ``d = 8k + j - a`` if ``0 <= d < VERTS * R``, which is
  slot ``d mod R`` of vertex ``d div R``, and is disabled otherwise.
* A command beat may be issued in cycle ``t`` only if ``stat_seq`` seen at the
  slice's port in cycle ``t`` is the parity of the primitive, and
  ``stat_vcount`` is greater than the highest vertex that the beat uses.
* After the beat with ``cmd_done``, the slice loads its next primitive and
  toggles ``stat_seq``. A slice whose view is disabled stores nothing and
  returns a credit for every beat.
* ``cmd_first`` and ``cmd_done`` are ignored while ``cmd_valid`` is 0.

Slice registers
~~~~~~~~~~~~~~~

The top copies register writes to the slices over ``cfg_``. The slices'
registers are write-only. A slice registers the write port and decodes the
address in the next cycle, so a register takes its new value at the second
clock edge after the write is presented, and at the third in an outer
slice, whose writes pass the inner slice's feedthrough. These registers are
written only while the unit is disabled and idle, so the delay is never
visible.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Contents
   * - 0
     - ``VIEW_OFFSET`` of the slice's view.
   * - 1
     - bit 0 view enable, bits 7:4 viewport index, bit 8 ``VP_EN``, bits 15:12
       ``VP_DWORD``, bits 17:16 ``VERTS``, bit 20 ``VTX16``.
   * - 2 + 3 b
     - ``LAYOUT[b]``
   * - 3 + 3 b
     - ``MAP_LO[b]``
   * - 4 + 3 b
     - ``MAP_HI[b]``
