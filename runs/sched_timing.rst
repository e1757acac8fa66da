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
without the register ahead. It runs in every bench run.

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
check had nothing to compare in this clone.

The settle check's proofs now hold the new assertion too. Under the earlier
environment it would fail on room checks in consecutive cycles, which the
input unit never makes, and in the first cycles after a reset of four
cycles, before the tables have settled, so ``sched_env`` now spaces room
checks two cycles apart and holds every reset for 16 cycles.

Open
----

* ``sched_first`` and ``sched_settle`` no longer finish. abc pdr proved two
  of the three properties and ran out of its 2,400 s on the third, so
  ``make prove-unreachable`` fails on this tree. Either the charge
  assertion is proved in a proof of its own with a longer limit or it is
  left to simulation, and ``sched_env`` returns to its earlier form.
* Top mutant 21 survives: ``lines_base`` of rank 1 and buffer 0 stuck at 0
  (``rtl/xfb_sched.sv`` line 519). No bench run has a stream whose charge
  that entry sets. It needs a bench stream, as the restart mutants before
  it did. Survivors 27, 92 and 93 are those of the earlier draws (27 is
  the gather entry that ``sched_first`` proves unused).
* ``make sim THREADS=2`` was not rerun after the last build, which ran with
  one thread.
