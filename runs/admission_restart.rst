Outer slices' restart charge and the gather width of 8
======================================================

The admission mend of the earlier design fixes charged an outer slice's
restart as ``S + 6 + G``, where ``S`` added, over the buffers, the most
lines that any view's replica covered. The sum can exceed what any one
slice covers, and the constant 6 holds only for 16-dword vertices, so
streams that met the earlier full-rate rule (``N >= 2B``,
``N >= M + 5 + G``) and ran at one W beat a cycle before that mend lost a
cycle a primitive after it. Views 1 and 2 into buffers 0 and 1 at byte
offsets 4 and 20 with records of 14 and 6 dwords and lines of 8-dword
vertices give ``S = 8`` while each slice has 7 lines a primitive.

The charge now follows each outer view's own window: the W beats through
the view's last beat, less the next primitive's beats ahead of its first
beat, plus ``4 + C`` and the vertex wait ``H`` of its next replica
(``P(v)`` in the interface specification, section Admission). The
scheduler keeps it as a table over each buffer's alignment, two register
stages from the configuration, and the model computes the same. The
one-buffer term ``K + 6 + G`` was a worst-case bound of the same restart
and went with it. The same change fixed the gather width at 8: the pacing
for narrower gathers, its terms and the ``gather4`` build left the RTL, the
model, the Makefile and the documents.

Streams run outside the bench
-----------------------------

A copy of the testbench, built with the RTL before the first admission
mend (``cb7a428``), before this change (``cb198bc``), after it, and with
the admission removed, ran streams of 26 primitives back to back with AXI
always ready. The configurations were drawn at random from those whose
every primitive meets the earlier rule, most with an outer view.

=====================================================  ==============  ==============  ==========
Streams (4,200 in all), full rate on each RTL          Before mend     Before change   Now
=====================================================  ==============  ==============  ==========
full rate on both earlier RTLs (3,524)                 3,524           3,524           3,524
full rate before the mend only (270)                   270             0               262
full rate with the admission removed only (7)          0               0               6
worst vertex latency over every stream (cycles)        24              24              24
=====================================================  ==============  ==============  ==========

The admission charge of the RTL equalled the model's for every primitive
of these streams, of 900 one-buffer streams of 1- to 6-dword records, of
900 unrestricted ones and of 15 streams of 150 primitives.

The three streams of the report that found the fault:

=====================================================  ==============  ==========
Stream                                                 Before change   Now
=====================================================  ==============  ==========
views 0x6, buffers 0x3, 14/6 dwords, lines, 8-dword    448 W in 480    448 in 448
views 0x6, buffers 0x3, 16/12 dwords, points, 8-dword  352 W in 383    352 in 352
views 0x7, buffers 0x9, 4/3 dwords at byte 28, tri.    432 W in 445    432 in 432
=====================================================  ==============  ==========

What still misses
-----------------

Nine streams ran at full rate only before the first mend. One does now;
the other eight lose 4 to 18 W cycles in 18 primitives, as they do with the
admission removed. All have 16-dword vertices. In them an inner slice on
the delayed path, or an outer one in alternate primitives, restarts one
cycle later than ``N`` allows when its next primitive is already in the
store. The earliest RTL admitted later, so the rows arrived after the
release and were captured a cycle sooner. A fixed charge cannot follow
that, and the inner slices are not charged. In 22 of the streams an inner
view's ``P(v)`` exceeds ``N``, and they lose cycles that ``T`` does not
count. Their vertices still left within 24 cycles, also over 150
primitives, but no bench run holds such a stream.

Runs of the tree
----------------

``make model``: MODEL PASS. ``make sim THREADS=4``: 12 of 12 pass
(``tri4_cycles`` 24, ``tri2_cycles`` 12, ``tri1_cycles`` 12,
``tri2_views23_cycles`` 12, ``latency_cycles`` 24, power window 2,976 W
beats in 2,976 cycles). ``make sim-latency-views03``: 24, pass.
``make sim-credit-wait``: pass. ``make sim-latency-sweep THREADS=4``: 3,600
configurations, worst 24, none over. The top is not laid out with this RTL.

Restart table from shared terms
-------------------------------

The restart table made the scheduler about 1,100 flops and 64 copies of
the through and ahead loops larger, one for each outer view, buffer and
alignment, and the top no longer placed with it. Both counts telescope over
the replicas. The lines through view ``v`` less those ahead of it in the
next primitive come to a replica's whole lines (``floor(R / 8)`` plus the
carry of ``(r R mod 8) + (R mod 8)``, with ``r`` the views ahead of
``v``), corrected by the line carry at the view's end, the carry at the
next primitive's start and, with more than one buffer, the replica edges
that fall on a line boundary. Each correction is a 3-bit compare with the
entry's alignment, so every entry is now formed in one stage from the
record, replica and primitive sizes. The vertex wait of the next first
beat is rotated once for each view, a stage earlier. ``restart_lines``,
``restart_align`` and ``rank_dwords`` are gone. The table stays five
register stages from the configuration, so ``CONFIG_SETTLE``, the settle
assertion and the interface's timing are unchanged.

A scratch script compared the new terms with the loops of the previous RTL
over every record of 1 to 16 dwords, 1 to 3 vertices, 1 to 4 views, 0 to 3
views ahead, one or more buffers and each alignment (12,288 inputs). They
agree, and every part is 0 to 8 lines, or at most 21 with the restart and
vertex wait of the lowest buffer. The entries are therefore 5 bits
unsigned, and the lookup adds them without the sign extension and the
clamp at 0. The cycle's path from the alignment registers to
``prim_wbeats`` is the same table read and four-part sum, only narrower.

Main's scheduler and the new one ran side by side in a scratch Verilator
bench on the same random stimulus: 20,000 configurations, each held 9
cycles before its first room check, with offset writes, overflows, slice
status and AW backpressure drawn at random. Over 339,703 room checks no
output of the two differed in any cycle after the settle time, the charge
``prim_wbeats`` included, and the restart set or tied the charge in
103,287 of them. With one edge compare removed from the new RTL the same
bench reported 1,978 differing cycles in 2,000 configurations.

Area and timing
~~~~~~~~~~~~~~~

The area comes from a quick Yosys synthesis of the scheduler alone, run
the same way on each RTL: ``read_slang rtl/xfb_pkg.sv
rtl/xfb_clock_gate.sv rtl/xfb_sched.sv --top xfb_sched``, ``synth -top
xfb_sched``, ``flatten``, ``dfflibmap`` and ``abc -liberty`` with the
ASAP7 RVT SS Liberty files (SIMPLE, AO, OA, INVBUF, SEQ), and ``stat
-liberty``. It maps every flop to DFFHQx4 and sizes nothing, so it reads
higher than the top's synthesis (3,741 and 1,796 um2), and only the
differences compare.

=====================================================  ==========  ==========  ==========
``xfb_sched``, quick synthesis                         Before the  Main        Now
                                                       tables
=====================================================  ==========  ==========  ==========
Cell area (um2)                                        1,649       2,859       1,976
Flops                                                  2,076       2,678       2,136
Longest path into ``prim_wbeats``, unsized (ps)        not run     1,395       1,156
=====================================================  ==========  ==========  ==========

"Before the tables" is the RTL ahead of the restart windows (``67c2813``),
which still had the earlier restart term. The restart tabulation added
1,210 um2 there and adds 327 um2 now. The path figure is OpenSTA on the
same unsized netlists at 1 GHz with ideal clocks, where the alignment
registers drive about 100 loads unbuffered. It shows only that the cycle's
path did not grow.

Mutants in the new entries
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/xfb.toml --only lock,design,bench,mutants -j 4`` on
this RTL passed the mutant check, but two of its survivors were in the new
entries:

.. code-block:: none

   survivor 21 (all): rtl/xfb_sched.sv:545: 'next + edge_step[i] == 3'd0' inverted, in the logic of u_sched.restart_table
   survivor 109 (control): rtl/xfb_sched.sv:553: the value after 'restart_table[v][b][a] <= 5'd0;' stuck at 1, in the logic of u_sched.restart_table

Both sit in view 3's entries for buffer 0, at alignment 5 (an edge compare
of the multi-buffer count) and at alignment 4 (the restart and vertex wait
dropped). No bench run held a first beat to a charge set there. The
``latency`` run now ends with four streams of three primitives from idle
with view 3 enabled, whose charge ``T`` is the outer slices' restart, with
buffer 0 at dword 4 or 5 of its line, alone or beside buffer 1 or 2. The
model places each second primitive at the exact cycle, which moves when
``T`` moves by one cycle either way. The mutated netlist of that run fails
the new streams with each mutant and passes without one:

.. code-block:: none

   mutant 21:  MISMATCH phase 22: primitive 1 accepted 13 cycles after the first, the admission rule gives 12
   mutant 109: MISMATCH phase 19: primitive 1 accepted 9 cycles after the first, the admission rule gives 10

With the new streams the same mutant check leaves only the two survivors
that the verification guide already lists: the gather's entry at
``rtl/xfb_gather.sv`` line 41 in slice 3 (drawn as top 25 now, proved
unused by ``sched_first``) and top 92.

Runs of this change
~~~~~~~~~~~~~~~~~~~

=====================================================  =====================================================
Command                                                Result
=====================================================  =====================================================
``make model``                                         MODEL PASS
``make sim THREADS=4``                                 12 of 12 pass, ``tri4_cycles`` 24, ``tri2_cycles``
                                                       12, ``tri1_cycles`` 12, ``tri2_views23_cycles`` 12,
                                                       ``latency_cycles`` 24, power window 2,976 W beats
                                                       in 2,976 cycles
``make sim-latency-views03``                           24 cycles, BENCH PASS
``make sim-credit-wait``                               46 AW and 645 W beats checked, BENCH PASS
``make sim-latency-sweep THREADS=4``                   0 of 6 runs failed, 3,600 configurations, worst 24
``make check-xprop``                                   XPROP PASS, 7 control outputs known after reset
``make check-gather-width``                            0 of 4 elaborations failed
``make prove-unreachable``                             6 of 6 proofs passed, 977 s (``sched_settle`` 25 s)
``make prove-unreachable-bad``                         6 of 6 bad inputs failed, 265 s
``signoff run`` of the top, mutants (above)            mutants PASS, survivors top 25 and 92, 621 s
=====================================================  =====================================================

The ``signoff run`` line is ``signoff run signoff/xfb.toml --only
lock,design,bench,mutants -j 4``. The top's synthesis, placement and
timing were not run with this RTL, so whether the top now places is not
known.

Restart of every slice
----------------------

Two faults stayed after the restart tables. With views 1 and 3, buffers 0
to 2 and two-beat points, view 1's commands follow view 3's on the delayed
path, so its slice restarts as late as an outer one, but the tables charged
views 2 and 3 alone. On the RTL of ``e68e0ef`` each primitive took 13
cycles against a charge of 12 and view 1's first W beats left up to 25
cycles after their first input beat. Views 2 and 3 with ``N`` equal to
``M + 5 + G`` (11 and 12) lost W cycles because ``P(v)`` charged ``4 + C``,
the restart of a slice whose next primitive is already stored, one cycle
more than one that captures it after its release.

The vertex store of ``2d24318`` counts a row when its read is issued. A
trace of the second stream on that RTL shows the first vertex loaded 6
cycles after the last command (``4 + C``) where the next primitive was
stored, and 7 where it was captured, since a row that arrives in the release
cycle waits one cycle. The scheduler now charges ``3 + C``, and, with an
outer view enabled, the restart of every enabled view. The tables are kept
by rank among the enabled views (1 to 3): the lowest view's restart is at
most its own beats at the worst alignment plus ``3 + C + H``, which
``M + 5 + G`` already covers, and a constant rank simplifies each entry.

The sweep then found the other side of the capture. With ``3 + C`` a
primitive could be let in so that its first row reached the lowest view's
slice in its release cycle, and its start-up took a cycle more than ``L``:

.. code-block:: none

   sweep: 600 configurations, 34 over 24 cycles, worst 25 cycles with views 0x4, buffer 2, 1-dword record, 3 vertices of 16 dwords, offset 24

In views 0x4, buffer 0, 2-dword records at dword 4, the second triangle was
accepted in cycle 771, its rows were held at the release in 779, and its
first W beat left in 796. ``L`` is now one cycle more when an outer view is
enabled and ``T`` exceeds ``N``. One more in every case with an outer view
also passed the sweep but left the throughput run's views 2 and 3 into four
buffers 8 W cycles short, since ``L`` sets ``w_busy`` there at every
primitive. The compare that selects the lead is registered a cycle before
the room check, since the alignments hold for that cycle.

Streams run outside the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch sampler (not in the tree) drew 4,200 configurations whose every
primitive meets ``N >= 2B`` and ``N >= M + 5 + G``, 85% with an outer view,
and ran 26 primitives back to back with AXI always ready through the
testbench built with each RTL, a monitor printing the charge and the lead at
every room check. A second one ran 3,000 configurations of any kind, 12
primitives each with 0 to 24 idle cycles ahead of 60% of the first beats.
The draw is a new one, since the earlier sampler was not kept.

================================================  ===========  ===========  ===========  ===========
Streams                                           ``2cea2a7``  ``e68e0ef``  ``2d24318``  ``287d828``
================================================  ===========  ===========  ===========  ===========
back to back, at full rate (of 4,200)             3,736        4,146        4,157        4,199
meeting the earlier rule with ``S``, at full      3,731        4,146        4,157        4,157
rate (of 4,157)
meeting the rule now, at full rate (of 4,199)     3,736        4,146        4,157        4,199
back to back, worst vertex latency (cycles)       27           27           24           24
with idle cycles, worst vertex latency            not run      not run      24           24
================================================  ===========  ===========  ===========  ===========

The stream that misses is views 0 to 3 into buffer 0 of a 15-dword record,
whose ``S`` of 9 exceeds ``N`` of 8 in every second primitive, and it runs
144 W beats in 153 cycles over 18 primitives, as ``T`` gives. Every stream
at full rate on an earlier RTL is at full rate now. The charge and the lead
of the RTL equalled the model's at every room check of both samplers. With
idle cycles, ``204b204`` (the restart charge without the longer lead) left
6 streams at 25 cycles.

Bench runs of the faults
~~~~~~~~~~~~~~~~~~~~~~~~

The ``throughput`` run gains views 1 and 3 (phase 13) and the two streams
of views 2 and 3 (phases 14 and 15), and its stream of views 0 and 2 takes
an 8-dword record in buffer 0 (phase 9, ``N = S = 10``). The ``latency``
run gains the eight points of views 1 and 3 from idle (phase 26). The same
vectors on the earlier RTL, with the testbench of this tree:

.. code-block:: none

   e68e0ef  MISMATCH phase 13: 384 W beats in 416 cycles, full rate is a beat every cycle
   e68e0ef  MISMATCH phase 13: vertex latency 25 cycles, limit 24
   e68e0ef  MISMATCH phase 14: 352 W beats in 384 cycles, full rate is a beat every cycle
   e68e0ef  MISMATCH phase 15: 384 W beats in 392 cycles, full rate is a beat every cycle
   e68e0ef  MISMATCH phase 26: vertex latency 25 cycles, limit 24
   2d24318  MISMATCH phase 9: 320 W beats in 352 cycles, full rate is a beat every cycle
   2d24318  MISMATCH phase 14: 352 W beats in 384 cycles, full rate is a beat every cycle
   2d24318  MISMATCH phase 15: 384 W beats in 391 cycles, full rate is a beat every cycle
   287d828    phase 13: 384 W beats in 384 cycles, worst vertex latency 23
   287d828    phase 14: 352 W beats in 352 cycles, worst vertex latency 24
   287d828    phase 15: 384 W beats in 384 cycles, worst vertex latency 24
   287d828    phase 26: worst vertex latency 23

On ``2d24318`` phases 13 and 26 already pass (latency 23), since the store
count alone brings view 1's restart to ``N``. The ``latency`` run also
fails there on the first beats from idle, whose cycles the vectors now
place by the new terms. The latency run's four streams set by view 3's
restart were drawn again, since three of them are no longer set by it, and
three set by view 1's restart were added.

Area and timing
~~~~~~~~~~~~~~~

The quick synthesis above, on the scheduler alone:

=====================================================  ===========  ===========
``xfb_sched``, quick synthesis                         ``2d24318``  ``287d828``
=====================================================  ===========  ===========
Cell area (um2)                                        1,976.0      2,155.2
Flops                                                  2,136        2,330
Longest path into ``prim_wbeats``, unsized (ps)        1,127        1,271
Longest path into ``prim_lead``, unsized (ps)          996          1,449
=====================================================  ===========  ===========

The third table adds 160 flops. Both longest paths start at a register
whose unbuffered fan-out takes 400 to 900 ps in these netlists, so they
show fan-out more than depth. The top was not synthesized or placed with
this RTL.

Runs of this change
~~~~~~~~~~~~~~~~~~~

=====================================================  =====================================================
Command                                                Result
=====================================================  =====================================================
``make model``                                         MODEL PASS
``make sim THREADS=3``                                 12 of 12 pass, ``tri4_cycles`` 24, ``tri2_cycles``
                                                       12, ``tri1_cycles`` 12, ``tri2_views23_cycles`` 12,
                                                       ``latency_cycles`` 23, power window 2,976 W beats
                                                       in 2,976 cycles
``make sim-latency-views03``                           24 cycles, BENCH PASS
``make sim-credit-wait``                               46 AW and 645 W beats checked, BENCH PASS
``make sim-latency-sweep THREADS=3``                   0 of 6 runs failed, 3,600 configurations, worst 24
``make check-xprop``                                   XPROP PASS, 7 control outputs known after reset
``make check-gather-width``                            0 of 4 elaborations failed
``make prove-unreachable``                             6 of 6 proofs passed, 1,059 s
``make prove-unreachable-bad``                         6 of 6 bad inputs failed, 282 s
``make sim-latency-idle``, 8 seeds                     worst 25, 30, 29 and 40 at 10, 20, 30 and 50%
``signoff run`` of the top, mutants                    mutants PASS (2 of 2 items), 855 s; survivors top
                                                       0, 26, 92 and 93
=====================================================  =====================================================

The ``signoff run`` line is ``signoff run signoff/xfb.toml --only
lock,design,bench,mutants -j 3 --out build/signoff/h39_mut``. Survivors 0
and 92 are in the new restart logic (a rank's enable and one entry's
lowest-buffer compare) and have no killing run yet. The slice's draw on
the RTL with the store count change (CI run ci_dry6 on the merge of
``287d828``, ``signoff run signoff/xfb_slice.toml --only
lock,design,bench,mutants,coverage``) passes and leaves slices 3, 32, 96
and 108, which ``make prove-unreachable`` proves unseen at the ports.

Mutants of the restart tables
-----------------------------

The draw of run h39_mut left two survivors in the restart tables:

.. code-block:: none

   survivor 0 (all): rtl/xfb_sched.sv:487: bit 1 of a constant inverted in 'view_count > 3'(r)', in the logic of u_sched.restart_on (Yosys's $gt, pin B, bit 1 of 2)
   survivor 92 (control): rtl/xfb_sched.sv:551: 'first_buf == 2'(b)' stuck at 1, in the logic of u_sched.restart_table

The mutated netlist of that run shows which copies they hit. Mutant 0
turns rank 3's constant from 3 into 1, so rank 3's table is on with two or
three views, where it counts the lines of replicas that are not there. Its
charge exceeds the real restart in some configurations, but no bench
stream had one. Mutant 92 is the entry of rank 3, buffer 0 and
alignment 4.

A scratch copy of the rank table in Python, which matched the model's term
of every rank in 3,000 drawn configurations of four views, found
configurations of two or three views where the rank-3 table would raise
``T`` or ``L`` and move the second primitive from idle. The ``latency``
run now ends with four of them (phases 27 to 30), three primitives each.
A first attempt took rank 1's constant for the mutated one, and its three
streams left mutant 0 alive in the sign-off (run m52). A hand-mutated copy
of the RTL fails the new streams and the RTL passes them:

.. code-block:: none

   mutant 0:  MISMATCH phase 27: primitive 1 accepted 4 cycles after the first, the admission rule gives 3
   mutant 0:  MISMATCH phase 28: primitive 1 accepted 7 cycles after the first, the admission rule gives 5
   mutant 0:  MISMATCH phase 29: primitive 1 accepted 16 cycles after the first, the admission rule gives 15
   mutant 0:  MISMATCH phase 30: primitive 1 accepted 6 cycles after the first, the admission rule gives 4
   RTL        phase 27: first beats of primitives at 0, 3, 15 cycles (admission rule 0, 3, 10 or later)
   RTL        phase 30: first beats of primitives at 0, 4, 16 cycles (admission rule 0, 4, 13 or later)

Mutant 92 cannot be killed by a stream. Its compare matters only while
buffer 0 is enabled and ``first_buf`` is not 0, and ``first_buf`` is
registered from the buffer enables, so that state lasts for the one cycle
after a write that enables buffer 0. Shaping registers take writes only
while the unit is disabled and idle, and the settle check keeps every room
check 8 cycles or more after a configuration change. The hand-mutated copy
of this entry passes the ``latency`` run. The new proof ``sched_lowest``
shows that the state never occurs while the configuration is held, and
its bad input, buffer enables that change in any cycle, fails at the
claim.

=====================================================  =====================================================
Command                                                Result
=====================================================  =====================================================
``make model``                                         MODEL PASS
``make sim THREADS=3``                                 12 of 12 pass, ``latency_cycles`` 23, the other
                                                       figures as before
``signoff run`` of the top, mutants, first streams     mutants PASS, 848 s, survivors top 0, 26, 92 and 93
(run m52)
``signoff run`` of the top, mutants (run m52b)         mutants PASS, 794 s, survivors top 26, 92 and 93,
                                                       96.7% of the draw and 90.0% of the control draw
                                                       caught (93.3% and 90.0% in run h39_mut)
``make prove-unreachable``                             7 of 7 proofs passed, 1,081 s (``sched_lowest``
                                                       1 s)
``make prove-unreachable-bad``                         7 of 7 bad inputs failed, 283 s (``sched_lowest``
                                                       at its claim)
=====================================================  =====================================================

The ``signoff run`` lines are ``signoff run signoff/xfb.toml --only
lock,design,bench,mutants -j 3 --out build/signoff/m52`` and ``m52b``. The
tree's RTL is that of ``287d828``, so the draw is the same as in run
h39_mut, and top 0 is now caught by the ``latency`` run.
