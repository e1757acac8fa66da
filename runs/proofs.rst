Proofs of unseen logic on the gather width of 8
===============================================

CI's mutant draw of this tree (run ci_dry2 on ``514a32a``) left two
survivors without a verdict, slice 32 and top 24, and ``make
prove-unreachable-bad`` no longer ended in reasonable time.

Slow bad input of ``sched_first``
---------------------------------

abc pdr found the counterexample of ``sched_first``'s bad input (alignment 6)
in 35 s, and SBY then passed it to yosys-smtbmc with Yices to rebuild the
trace. On the scheduler with its restart tables that replay sat in one step
for over 40 minutes:

.. code-block:: none

   engine_0: Output 1 of miter "model/design_aiger" was asserted in frame 17.  Time =    35.01 sec
   engine_0: starting process "... yosys-smtbmc -s yices --noprogress --append 0 --dump-vcd engine_0/trace.vcd ..."
   engine_0: ##   0:00:37  Checking assertions in step 17..
   engine_0: ##   0:01:37  waiting for solver (1 minute)

Every proof now sets ``vcd_sim on``, so SBY replays the witness in the
Yosys simulator instead. The replay takes about a second and names the
failed assertion:

.. code-block:: none

   engine_0.trace: Warning: Assertion sched_env._witness_.check_assert_sched_env_sv_107_5990 (sched_env.sv:107.7-107.28) failed.
   summary:   failed assertion sched_env._witness_.check_assert_sched_env_sv_107_5990 at sched_env.sv:107.7-107.28 step 13

The proofs themselves are unchanged, since the option acts only on a
counterexample. The script now also refuses a counterexample that fails no
named assertion in the replay.

Slice 32 and top 24
-------------------

Slice 32 removes the reset of the gather's ``gathered_valid``. The new proof
``gather_reset`` runs the slice's command register, gather and read bus
register beside a copy whose gather keeps loading the flag in reset, and
shows the same read bus with every reset of 2 cycles or more. Its first
form compared only the outputs, and abc pdr took 1,860 s to prove it. With
the harness also claiming that every other register and both clock gate
latches agree, it took 682 s alone and 709 s in ``make prove-unreachable``. Its bad input, resets of one cycle, fails on
the gathered beat's valid (67 s). A form for k-induction (smtbmc, 16
steps) failed its induction step on an unreachable state, because the
harness's free clock lets 16 steps hold few cycles, and was dropped.

Top 24 is lane 0's entry for a 1-dword record at alignment 2 in the gather's
table of the next beat's positions, found by following the mutant's select
bit in the sign-off's mutated netlist to the comparison of ``0 - align + 8``
with 6. It is the entry that ``sched_first`` proves unused, so no new proof
or bench run was written.

.. list-table::
   :header-rows: 1

   * - Target
     - Before
     - After
   * - ``make prove-unreachable``
     - 5 of 5 pass, 461 s
     - 6 of 6 pass, 1,209 s (``gather_reset`` 709 s)
   * - ``make prove-unreachable-bad``
     - ``sched_first`` still replaying after 40 minutes
     - 6 of 6 fail, 238 s
   * - Survivors of the draw without a verdict
     - slice 32, top 24, top 92
     - top 92

Top 92 was not worked on and stays open.
