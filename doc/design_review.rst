Haven-XFB design review
=======================

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a fault that a case showed, with its fix and the
test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``) and flow runs by their stage. A result of "not run yet" means
that the run is planned and has not been made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 18 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-1
     - With every slice pin on the south edge, about 1,080 wires cross the
       center's west edge inside an 18 um spine of about 792 usable tracks on
       M2, M4 and M6. Global routing overflows.
     - serious
     - The inner slices carry the outer slices' broadcast, commands and read
       buses as registered feedthroughs, with data pins on the side edges. The
       spine shrinks to 10 um and carries 103 wires at most.
     - Wire count of each center edge in the plan (30% of the side edges, 21%
       of the spine). Global route of the top with no overflow.
     - Counted on the placed top: 1,512 west and 981 east in T7, 1,272 and
       610 in T10. T8 overflowed over the center's two middle SRAM columns
       rather than at its edges. With the read and merge selects split per
       pin channel and side, global route of T14 after the clock tree has
       no overflow (run record "Top routing"). Passes. T15 also ended
       without overflow, after 30 extra passes and one dropped clock
       non-default rule, with the added M5 straps of its grid over the
       north strip (run record "Top closure"). T18, with those straps
       trimmed, did not settle and ended with 142 tracks of overflow (at
       most 3 in a gcell), in the north strip over the center's SRAMs and
       not at the center's edges. Detailed routing is left to clear them.
       T18d ended its global route with 139 tracks of overflow there, and
       its detailed routing ended with no violation (sign-off routing
       passes). T19, with the attribute pins four times as far apart, ended
       its first global route with 5 tracks of overflow, none in the north
       strip (run record "Top closure").
   * - DR-2
     - A 170 x 96 um center holds the 2 x 4 staging array and about 3,800
       um\ :sup:`2` of logic at 99.6%. The plan reached 52% only by averaging
       in the spine.
     - serious
     - Center about 215 x 120 um and spine 10 um, so the center is near 62%
       and the top's region near 53%.
     - Top floorplan and placement, with the utilization of the center and
       the spine reported apart.
     - top placement T7 on the final outline: center 62.1%, spine 13.9%,
       own region 52.9%
   * - DR-3
     - Four views, one buffer, 16-dword triangles offered every cycle.
       Triangle k enters at cycle 6k but its view 0 leaves at about 24k + 17,
       so the latency grows by 18 cycles a triangle.
     - serious
     - ``attr_ready`` is held low at a primitive boundary while the W backlog
       would push the new primitive past 24 cycles.
     - ``+test=latency`` (``latency_cycles`` over every vertex, sustained and
       from idle)
     - passes (bench, commit ac062e9)
   * - DR-4
     - Four views, two buffers. Buffer 0's burst over all views ends at cycle
       41 and holds buffer 1's W until cycle 65, so the next view 0 leaves 35
       cycles after its input (71 with four buffers).
     - serious
     - One burst a primitive only with one buffer enabled, otherwise one burst
       a replica in emission order. Up to 32 bursts outstanding.
     - ``+test=latency`` with four views and two or more buffers. The bench
       checks in every run that W follows AW order.
     - passes (bench, commit ac062e9)
   * - DR-5
     - One view, points, 4-dword record. The merge packs two one-beat bursts
       into one beat, so the second burst never gets its beat and W hangs.
     - serious
     - Beats are joined only within one burst, and the last partial beat of
       every burst is closed with its strobes.
     - ``+test=buffers`` (4- and 12-dword records, odd primitive counts, an
       overflow right after a partial beat)
     - passes (bench, commit ac062e9)
   * - DR-6
     - With records formatted before the store, two views and B buffers cost
       each slice 12B store cycles, so the latency is at least 16 + 6B (28
       with two buffers).
     - serious
     - The store holds the transformed vertex copy, two rows a vertex. The
       slice loads a primitive register before its turn and gathers at
       emission.
     - ``+test=throughput`` (``tri2_cycles``) and ``+test=latency`` with two
       views
     - passes (bench, commit ac062e9)
   * - DR-7
     - Two views, 12-dword record: each slice needs 12 store cycles a
       triangle for 9 W beats, a rate of 0.75.
     - moderate
     - None in the store. A single-port store of vertex copies needs N of at
       least 2B for full rate, and a formatted store breaks the latency
       (DR-6). The plan states the rate of every case.
     - ``+test=latency`` runs 12- and 4-dword records at two and four views.
       Their rates against the plan's table.
     - passes (bench, commit ac062e9): four views with a 12-dword record
       run at 18 cycles a triangle
   * - DR-8
     - Ten of 24 W beats have gone and eight B responses are owed when
       ``rst_n`` falls. The master forgets them, and the next burst completes
       the old one into the wrong buffer.
     - serious
     - ``rst_n`` is the ARESETn of the AXI4 port, and the L2 fabric resets
       this port with it. The bench's AXI slave resets with it.
     - ``+test=reset_core`` (core reset alone in mid-burst, no handshake
       during the reset, exact traffic after it)
     - passes (bench, commit ac062e9)
   * - DR-9
     - A layout or view-enable write while primitives are stored gives a
       wrong AW length, WLAST in mid-data or stale records.
     - serious
     - Shaping registers can be written only while disabled and idle. Any
       other write gets ERROR and changes nothing.
     - ``+test=write_rule`` (writes to shaping registers in every pipeline
       state)
     - passes (bench, commit ac062e9)
   * - DR-10
     - The core loads read data and raises acknowledge, then ``rst_n`` clears
       both after the fabric side has sampled the acknowledge. It returns 0
       with OKAY.
     - serious
     - The held address, write data and read data have no reset. A reset
       drops only its side's request or acknowledge, and the fabric side
       answers ERROR only before the acknowledge.
     - ``+test=reset_core`` and ``+test=reset_fabric`` (each reset in each
       cycle of the handshake, reading a register that is never 0)
     - passes (bench, commit ac062e9)
   * - DR-11
     - The top allowed 1.6% at the slice pins and the slice 0.8% inside. 1.3%
       plus 0.4% passes both but gives 1.7% at a clock gate.
     - serious
     - 1.2% for the top and 1.2% for the slice. Clock cells 1.0% at the slice
       pins and 0.6% inside. A script adds both levels at every clock cell.
     - IR clock-cell script on the final runs of both levels
     - slice alone 0.32% (VDD) and 0.34% (VSS) at its clock buffers
       against its 0.6% (P11 sign-off). Both levels added (T14 with P11):
       3.82% at the top's ``clkbuf_sram_4``, 670 of 9,756 clock-cell rails
       over 1.6%. Failed there. T18d with P11, both levels added: worst
       1.500% at ``u_slice2/clkbuf_3_2_0_clk_regs``, 0 of 9,410 clock-cell
       rails over 1.6%. Passes. The top's own drop at the slice pins reads
       1.05% to 1.18% on VDD, above the top's 1.0% share, so the split
       itself is not held; the sum is (run record "Project checks on the
       routed levels", T18d). T22 with P11: the same worst, 1.500%, and 0
       rails over 1.6%. Passes (run record "Project checks on the routed
       levels", T22)
   * - Minor
     - A slice reset pipeline deeper than the top's could lose the first beat
       after reset.
     - minor
     - ``attr_ready`` stays 0 for 6 cycles after the core reset ends, four
       more than the slices' reset pipeline.
     - ``+test=reset_both`` (an access in the first cycle after each reset)
     - passes (bench, commit ac062e9)
   * - DR-12
     - The power virus enables four buffers with 16-dword records, so a
       triangle takes 96 W beats and the slices run at a quarter of their
       four-view rate. IR is signed off below the slices' real load.
     - serious
     - The workload runs four long draws of one 16-dword buffer each, buffers
       0 to 3 in turn, at 24 cycles a triangle. Activity comes from the
       steady part.
     - ``+test=workload`` (prints its cycles a triangle), then the IR runs of
       both levels
     - workload at 24 cycles a triangle (bench, commit e679d8e). Slice IR
       on it 0.30% against 1.2% (P11 sign-off). Top IR on it 1.06% (VDD)
       and 0.92% (VSS) against 1.2% (T18d sign-off, 178.4 mW), with the
       reworked grid, and 1.09% and 0.92% on T22 (178.7 mW). Passes at both
       levels. T14's grid had read 3.44% and 4.94%
   * - DR-13
     - One view, 4-dword record, 16-dword triangles. The W backlog never
       holds the input, the slice's input buffer fills, and a new vertex
       waits about 16 store cycles, about 32 in all.
     - serious
     - A second count, ``port_busy``, of store cycles owed. A primitive is
       admitted only while it is at most 7.
     - ``+test=latency`` with one view and 4-dword records
     - passes (bench, commit ac062e9)
   * - DR-14
     - ``rst_n`` falls just before a ``clk`` edge. An asynchronously asserted
       reset reaches synchronous-reset flops in their setup window, the
       handshake sequencer splits and a read returns corrupted data with
       OKAY.
     - serious
     - Both edges of each reset pass two plain flops before any logic, with
       the scan bypass kept. The minimum lengths include those cycles.
     - Every run starts with both resets at their minimum length.
       ``+test=reset_both``, the gate-level runs from random starts and the
       clock-domain crossing check of ``signoff``
     - ``+test=reset_both`` passes (bench, commit e679d8e). The slice's
       gate-level runs (24 of 24) and crossings pass (P11 sign-off). The
       top's gate-level runs on its synthesized and final netlists (24 of
       24) and its crossings (8 of 8) pass (T18d and T22 sign-off)
   * - DR-15
     - Four views, one buffer, two vertices in. Clearing the enable stops the
       input at once, the third vertex never enters and the W burst never
       ends. Idle never comes, so nothing can be written again.
     - serious
     - A disable takes effect at the next primitive boundary. ``CTRL.ENABLE``
       is always writable and idle follows the last B response.
     - ``+test=write_rule`` (a disable in mid-primitive)
     - passes (bench, commit ac062e9)
   * - DR-16
     - A fixed W backlog threshold misses one target. At 8 beats four views
       take 32 cycles a triangle, and at 24 the second triangle from idle
       has a latency of 34.
     - serious
     - ``w_busy`` counts the cycles until W is free, max(``w_busy``, L) + T, with L
       the configuration's start-up latency,
       on acceptance, and admits at 23 or less.
     - ``+test=throughput`` (``tri4_cycles``) and ``+test=latency``
     - passes (bench, commit ac062e9): ``tri4_cycles`` 24,
       ``latency_cycles`` 22
   * - DR-17
     - A 64-bit counter at 0x00000000_FFFFFFFF is read low then high while it
       counts, and reads 0x00000001_FFFFFFFF.
     - moderate
     - A low-word read captures the high word in the same core cycle, and
       the high-word read returns the captured value.
     - ``+test=counters`` (a preloaded counter read across the carry)
     - passes (bench, commit ac062e9)
   * - DR-18
     - Views 0 and 3, one buffer, a 1-dword record, a triangle of 16-dword
       vertices from idle. View 0's first W beat also holds view 3's record
       of vertex 2, whose broadcast, status, command and read bus each pass
       a feedthrough register, and the beat leaves 25 cycles after the first
       input beat. An outer lowest view with a 1- to 3-dword record takes 25
       cycles the same way.
     - serious
     - The merge register joins the parts of a line itself, and the join
       stage is removed, so every beat leaves the merge one cycle earlier.
     - ``+test=latency_views03`` and ``+test=latency``. An outer lowest
       view is not yet measured by the bench, whose model records the
       latency of view 0.
     - passes (bench): ``latency_views03_cycles`` 24, ``latency_cycles`` 21
   * - DR-19
     - The gather crossbar decodes its registered binary row and word
       selects into a 48-way one-hot select with fanout buffers, about
       0.45 ns at SS, ahead of the AND-OR tree. The slice missed setup there
       by 90.7 ps at P11's sign-off and 72.5 ps at P13's.
     - serious
     - The lane registers hold one-hot row and word selects, decoded in the
       command cycle, and the crossbar starts from registers. No cycle is
       added.
     - Every bench run. The slice's setup at placement and at sign-off of
       its next full run.
     - bench passes (12 of 12). At placement (SS, ideal clocks) the
       crossbar's worst slack is +267.2 ps against +134.4 ps on the frozen
       RTL, for 56 more flops. At P16's global routing the gather holds no
       path of the worst ten.
   * - DR-20
     - The SRAMs need 50 ps of hold (55 ps with their derate) against
       registers on the same clock. Delay cells on the write data also sit
       on the read pointer's path, which fans out to all 256 write-data pins,
       and the slice missed hold there by 63.3 ps at P11's sign-off.
     - serious
     - The SRAM clock pins are clocked 55 ps before the registers' mean at
       FF. The head multiplexer is driven by a one-hot read select with one
       copy for each 64-bit word, so that the write side keeps its setup.
     - The tree stage's log and ``make report-clocks``. SRAM hold and write
       setup at the slice's sign-off.
     - tree stage of P16: 55.5 to 58.3 ps before the mean. At placement the
       write data's worst setup slack is +409.5 ps against +239.1 ps on the
       frozen RTL, for 29 more flops. P16fx's sign-off (not recorded) meets
       hold at every corner, the SRAM inputs included.
   * - DR-21
     - The slice's configuration port drives its address decode directly.
       With 650 ps of the period taken outside the slice, the decode and the
       load enables took 270.6 ps at SS against 257.8 ps, and P16fx missed
       setup by 12.8 ps at ``cfg_addr[0]``.
     - serious
     - The write port meets a register, as every other slice port does, and
       the decode runs from it. A write lands one cycle later, while the
       unit is disabled and idle.
     - Every bench run, at both levels. Setup at the slice's sign-off of
       its next full run (P18).
     - bench passes at both levels with unchanged cycle figures. P18's
       global routing ends at -6.1 ps of setup, with no configuration input
       among the worst ten paths. P18 has no sign-off, since its detailed
       routing was stopped.
   * - DR-22
     - ``axi_wready`` and ``axi_awready`` reach the enables of the clock
       gates of the W and AW output registers. A gate's enable is checked
       at its clock pin, 260 ps ahead of the register that the input budget
       counts from, and T25 missed setup by 2.3 ps at ``u_axi_wr/u_out_cg``.
     - minor
     - The gates open on a beat to load, and the ready signal selects the
       load at the registers' D pins.
     - Every bench run. Setup at the top's sign-off (T27).
     - bench passes. T27's sign-off (on P16fx's views, not recorded) meets
       setup at SS by 19.5 ps, with no miss at a clock-gate enable.
