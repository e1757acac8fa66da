Scheduler: the W beat count and the restart tables
==================================================

In the top's trials T42 and T43 the worst setup paths ended in the
scheduler's W beat count (``u_sched/prim_wbeats[*]``) and its restart
tables (``u_sched/restart_table[*][*]``), about 21 cells deep before any
wire (record "Top T41 to T44", section Timing). Two chains were too long
for one cycle:

* From the alignment registers through the four table lookups of each rank
  and of the extra beats, their four-term sums (``restart_now``,
  ``restart_adv``, ``beats_now``, ``beats_adv``), the compares of
  ``most_of`` and the select on ``prim_keep`` into ``prim_wbeats``. The
  lead's compare took the same sums.
* From the replica sizes through the rank multiples (``r`` times the
  replica's low dwords), their sums and the alignment compares into each of
  the 96 restart entries, and from ``first_buf`` through the same multiply
  into the rotation of the vertex wait (``restart_wait``).

Fix
---

The lookups are registered a cycle ahead of the count. The alignments move
only at a kept room check, so the sums of the cycle before serve. In the
cycle after a kept check the current side is loaded from the advanced one,
which is what the new alignment reads. The advanced side is read only at a
kept check, and room checks are two cycles apart at the least, so it has
held for a cycle there. Offset and configuration writes come 8 cycles or
more ahead of every room check. The lead's compare now reads the same
registered sums, and its own register (``lead_more_now_q``,
``lead_more_adv_q``) is gone.

The restart entries read registered replica steps (``step_low``, ``i``
replicas modulo 8), the next primitive's edges (``next_step``) and the
whole lines of each rank and buffer (``lines_base``). The wait rotation's
shift is registered beside the wait table, formed from ``view_count``,
since a primitive holds that many replicas. Every one of these registers
is a stage ahead of a value that was already there, so the tables stay five
stages from the configuration. The count is now seven stages from it, and
the input unit's W room, which registers the count, eight. A room check
comes 9 cycles or more after a configuration change, so
``CONFIG_SETTLE`` and the settle check are unchanged.

A simulation assertion at the end of ``rtl/xfb_sched.sv`` checks the
result where the input unit reads it: at every kept room check after the
settle time, ``prim_wbeats`` and ``prim_lead`` of that cycle and of the
cycle before must equal what the lookups of the current alignments give
without the register ahead. It runs in every bench run, and the proofs
leave it out (section "Proofs and the cycle after a kept check").

Quick synthesis of the scheduler alone
--------------------------------------

The scheduler was synthesized alone by the flow's own synthesis script
with the top's settings (ASAP7, slow corner Liberty, ``-noabc``, LVT, RVT
and SLVT, no adder map, ``ABC_CLOCK_PERIOD_IN_PS`` 1000), and the netlist
was timed by OpenROAD's STA at SS with a 1,000 ps clock, ideal clocks and
no wire. Depth counts the cells after the launching flop, buffers included.

=====================================  ====================  ====================
``xfb_sched`` alone                    Before (``2524383``)  After (``23627c8``)
=====================================  ====================  ====================
Worst register-to-register path (ps)   691.9                 593.4
Its endpoint and depth                 ``restart_table``,    ``restart_now_q``,
                                       17 cells              15 cells
Worst into ``prim_wbeats`` (ps)        689.6, 20 cells       558.4, 13 cells
Worst into ``prim_lead`` (ps)          not in the worst 600  578.2, 14 cells
Worst into ``restart_table`` (ps)      691.9, 17 cells       587.7, 14 cells
Worst into ``restart_wait`` (ps)       683.5                 533.0, 8 cells
Cell area (um2)                        2,601.9               2,644.3
Flops                                  2,021                 2,173
=====================================  ====================  ====================

The worst paths before:

.. code-block:: none

   Startpoint: g_edge[1].replica_low[1]$_DFF_P_
   Endpoint: restart_table[0][258]$_DFFE_PP_
                691.9   data arrival time
   Startpoint: align_now[0]$_DFF_P_
   Endpoint: prim_wbeats[3]$_DFF_P_
                689.6   data arrival time

and after, where the lookups end in their own registers:

.. code-block:: none

   Startpoint: align_now[4]$_DFF_P_
   Endpoint: restart_now_q[17]$_DFF_P_
                593.4   data arrival time
   Startpoint: restart_adv_q[6]$_DFF_P_
   Endpoint: prim_wbeats[0]$_DFF_P_
                558.4   data arrival time

The mapper works to the 1,000 ps target and then recovers area, so paths
well inside it keep no fixed depth from one netlist to the next. Before the
change the sequencer's paths read 663 ps (``cur_end``) and 658 ps
(``pending``). After it they read 584.5 ps and 570.4 ps, and on the RTL
of ``32fca33`` (the same logic before the Icarus indexing) the worst path
was ``cur_end`` at 583.9 ps. Every path of the scheduler alone is now under
600 ps, but the four-way lookup sums into ``restart_now_q`` are the longest,
so they are the first to watch at placement. The top has not been
synthesized or placed with this RTL.

Same behaviour at the ports
---------------------------

A scratch copy of the testbench added a running hash of every output port
in every cycle, and of ``prim_wbeats``, ``prim_lead``, the input unit's W
room and its lead compare at every kept room check. Built with the RTL
before and after, it gave the same hashes and cycle counts in all 12 bench
runs, ``latency_views03``, ``credit_wait`` and the six sweep runs (3,600
configurations, 10,800 kept checks in the sweeps alone).

Assertion on a broken copy
--------------------------

A scratch copy of the RTL loaded the current side's restart sums without
the select on ``prim_keep`` (``restart_now_q <= restart_now``), so that
after a kept check it held the old alignment's sums for one cycle. All 12
bench runs, ``latency_views03``, ``credit_wait`` and
``latency_sweep_8_points`` passed on it, since none of them reads the
count in that cycle with a difference. ``latency_sweep_16_points`` stopped
on the assertion:

.. code-block:: none

   [26706000] phase 166: tag 5, 6 input beats, 3 bursts, 4 W beats
   [26792000] %Error: xfb_sched.sv:1200: Assertion failed in xfb_tb.dut.u_sched: 'assert' failed.

The case is two-beat points, where a kept check is followed by another
three cycles later and the input unit's W room registers the count of the
cycle after the first. The RTL of this change passes the same run.

Runs of this change
-------------------

The RTL of ``23627c8``, with the proof environment of ``c77085b``:

=====================================================  =====================================================
Command                                                Result
=====================================================  =====================================================
``make model``                                         MODEL PASS
``make sim THREADS=1``                                 12 of 12 pass, ``tri4_cycles`` 24, ``tri2_cycles``
                                                       12, ``tri1_cycles`` 12, ``tri2_views23_cycles`` 12,
                                                       ``latency_cycles`` 23, power window 2,976 W beats
                                                       in 2,976 cycles
``make sim-latency-views03``                           24 cycles, BENCH PASS
``make sim-credit-wait``                               46 AW and 645 W beats checked, BENCH PASS
``make sim-latency-sweep THREADS=1``                   0 of 6 runs failed, 3,600 configurations, worst 24
``make check-xprop``                                   XPROP PASS, 7 control outputs known after reset
``make prove-unreachable``                             not finished: ``plast_unread``, ``gather_load``
                                                       and ``gather_reset`` passed (963 s), ``sched_first``
                                                       timed out after 2,400 s with its charge assertion
                                                       open, and the run was stopped in ``sched_settle``
``make prove-unreachable-bad``                         not run
``signoff run`` of the top, mutants                    design PASS, bench PASS (16 of 16, 546 s), mutants
                                                       PASS (2,544 s), survivors top 21, 27, 92 and 93
=====================================================  =====================================================

The ``signoff run`` line is ``signoff run signoff/xfb.toml --only
lock,design,bench,mutants -j 1 --out build/signoff/m_sched45``. The lock
check had nothing to compare in this clone. With ``c77085b``, whose
``sched_env`` spaced room checks two cycles apart and held resets for 16
cycles, ``sched_first`` and ``sched_settle`` also had to prove the charge
assertion.

Proofs and the cycle after a kept check
---------------------------------------

abc pdr proved two of the three properties of ``sched_first`` and did not
close the charge assertion within the script's 2,400 s. The assertion is
now left out of the proofs. ``scripts/prove_unreachable.py`` reads the RTL
with ``FORMAL`` defined, as SBY does for its own reads, and the charge
check is compiled only when ``FORMAL`` is not defined, so the proofs see
one assertion of the scheduler (the settle check), as on main. ``sched_env`` is back to its
form on main (resets of four cycles, room checks in any cycle 8 cycles or
more after an offset write). No proof of main's own properties needs the
spacing or the longer reset with the new RTL: all seven pass under main's
environments, ``sched_first`` in 40 s and ``sched_settle`` in 44 s.

The copy that loaded ``restart_now_q`` without the select on ``prim_keep``
passed all 12 sign-off bench runs. The ``latency`` run, which is one of
them, now ends with three more phases, each three primitives from idle
with their first beats held to the admission rule:

* Phase 31: two-beat points of views 0 and 2 into buffer 1 of a 1-dword
  record at dword 5, the sweep's configuration that caught the copy. The
  second room check reads the charge in the cycle after the first kept
  check, at the new alignment, and the charge moves from 6 to 7 cycles
  there.
* Phases 32 and 33: streams whose charge is view 1's restart, where buffer
  0's replica holds two whole lines (``lines_base`` of buffer 0 and rank 1
  is 2): views 0 to 2 into buffer 0 alone with a 15-dword record at
  dword 3, and triangles of views 0 and 2 in buffers 0 to 2 with 4-, 2-
  and 4-dword records. They
  were chosen with the model's terms so that the restart, less 2 lines,
  moves the second primitive's first beat.

Top mutant 21 is bit 1 of that ``lines_base`` entry stuck at 0. Scratch
copies of the RTL with each fault fail the new phases, and the RTL passes
them:

.. code-block:: none

   restart_now_q without prim_keep
   [37280000] %Error: xfb_sched.sv:1203: Assertion failed in xfb_tb.dut.u_sched: 'assert' failed.
   lines_base[0][1] bit 1 stuck at 0
   [38560000] MISMATCH phase 32: primitive 1 accepted 4 cycles after the first, the admission rule gives 5
   [39566000] MISMATCH phase 33: primitive 1 accepted 15 cycles after the first, the admission rule gives 16
   RTL
     phase 31: first beats of primitives at 0, 3, 16 cycles (admission rule 0, 3, 10 or later)
     phase 32: first beats of primitives at 0, 5, 16 cycles (admission rule 0, 5, 13 or later)
     phase 33: first beats of primitives at 0, 16, 32 cycles (admission rule 0, 16, 32 or later)

The first copy stops in phase 31 on the charge check. Its earlier phases
pass, as before. ``make model`` regenerates every run's vectors, and only
those of ``latency`` change.

Runs of the final tree
~~~~~~~~~~~~~~~~~~~~~~

The RTL and testbench of ``61bc885``. The simulator was built with one
thread on that RTL and testbench, and ``make sim THREADS=2`` ran that build.
The sweep ran with one thread beside the proofs.

=====================================================  =====================================================
Command                                                Result
=====================================================  =====================================================
``make model``                                         MODEL PASS
``make sim THREADS=2``                                 12 of 12 pass, ``tri4_cycles`` 24, ``tri2_cycles``
                                                       12, ``tri1_cycles`` 12, ``tri2_views23_cycles`` 12,
                                                       ``latency_cycles`` 23, power window 2,976 W beats
                                                       in 2,976 cycles
``make sim-latency-views03``                           24 cycles, BENCH PASS
``make sim-credit-wait``                               46 AW and 645 W beats checked, BENCH PASS
``make sim-latency-sweep THREADS=1``                   0 of 6 runs failed, 3,600 configurations, worst 24
``make check-xprop``                                   XPROP PASS, 7 control outputs known after reset
``make prove-unreachable``                             7 of 7 proofs passed, 1,545 s: ``plast_unread`` 76 s,
                                                       ``gather_load`` 229 s, ``gather_reset`` 928 s,
                                                       ``sched_first`` 40 s, ``sched_settle`` 45 s,
                                                       ``sched_lowest`` 2 s, ``stage_write`` 225 s
``make prove-unreachable-bad``                         7 of 7 bad inputs failed at their claims, 393 s
``signoff run`` of the top, mutants                    design PASS, bench PASS (16 of 16, 123 s), mutants
                                                       PASS (1,428 s), 96.7% of the draw and 90.0% of the
                                                       control draw caught, survivors top 27, 92 and 93
=====================================================  =====================================================

The ``signoff run`` line is ``signoff run signoff/xfb.toml --only
lock,design,bench,mutants -j 2 --out build/signoff/m_sched45b``. The lock
check had nothing to compare in this clone.

Open
----

* Survivors 27, 92 and 93 are those of the earlier draws. 27 is the gather
  entry that ``sched_first`` proves unused, 92 is the entry that
  ``sched_lowest`` covers, and 93, the room check's write into entry 1 of
  the input FIFO, is still open with no run that reaches it and no proof.
  Top 21 is caught by the ``latency`` run (the same two mismatches as the
  scratch copy above).
* The charge check is checked only in simulation. No proof holds it.
* The top has not been synthesized or placed with this RTL, so the gain
  at the top's worst paths is not yet measured.
