Slice closure: run P13
======================

P13 routes the slice again from P11's clock tree (the same placement, tree
and netlist up to ``4_cts``), with three changes in its global-routing
stage. They are settings of ``flow/xfb_slice/config.mk`` and hooks in
``flow/scripts/pre_global_route.tcl``. The RTL, the pins, the outline and
the abstract are unchanged.

What P11's global-routing stage did
-----------------------------------

P11's stage ended at -110.2 ps of setup and -61.8 ps of hold (its final
report, ``5_global_route.rpt``), although its setup repair had ended at
+0.001 ps. The worst setup path ran from ``u_in/read_pointer[1]`` through the
write-data multiplexer to ``u_vstore/g_sram[0].u_sram/u_ram/wd_in[59]``, with
three HB4xp67 delay cells in it, 110, 107 and 200 ps at SS:

::

   u_in/_08542_/Y (OA211x2)   -> u_in/hold8928 (HB4xp67)              110.5 ps
   u_in/_08549_/Y (OR4x1)     -> u_vstore/hold8929 (HB4xp67)          106.9 ps
   u_vstore/place5753 (BUFx2) -> u_vstore/g_sram[0].u_sram/hold10385  200.1 ps, 9.5 fF, 173 ps slew
   slack -110.2 ps at SS (P11, global route)

The SRAMs need 50 ps of hold at every corner. The FIFO entries' data
reaches the SRAM write data through the multiplexer in a few tens of ps,
and the stock hold repair buffers the net that drives the failing pin, so
every delay cell that it adds for the entries' data also lies on the read
pointer's path, which is the slice's critical path. The repair stopped with
``wd_in[36]`` at -61.7 ps (RSZ-0064) once a further cell would have broken
setup, and the cells it had added left the stage at -110.2 ps.

Changes in P13
--------------

* Hold on the data legs (``XFB_HOLD_LEGS``, ``flow/scripts/hold_legs.tcl``).
  Before the first global route, the delay cells on paths with under 60 ps
  of setup slack come out (555 in P13, on the placement estimate). After
  it, and again after the stock repair, each endpoint that fails hold gets
  an HB4xp67 on the input pin of its path that has the most setup slack,
  placed beside that pin's cell; a cell that leaves the pin under the keep
  (40 ps, then 20 ps), or that lowers the worst setup slack, comes out again
  and the pin is not tried again. On P11's tree (placement estimate, probe),
  the first pass put 653 cells on the entries' side of the multiplexer and
  left the worst setup slack where it was (-31.2 ps).
* Registers off trunk nets (``XFB_CLOCK_SINK_UM = 12``,
  ``flow/scripts/clock_sinks.tcl``). A register more than 12 um from the
  driver of a trunk net moves to the nearest leaf of its tree within 50 um,
  or gets a clock buffer of its own: the reset register (65.8 um from its
  driver) got ``clkbuf_sink_1``, and four registers moved, among them
  ``u_in/g_entry[0].body[150]`` (25.1 um away), one of P11's three clock-pin
  slew misses.
* Resistance-aware layer assignment for the worst 10% of nets, as at the
  top since T18d.

A buffer on each output port that a register drives
(``XFB_PORT_BUFFERS``, for ``scan_out[2]``) was written after P13 had
started, has not run, and stays off in the configuration.

Global routing
--------------

P13's stage (16 min 12 s on 6 threads) read at its end, in its final report:

.. list-table::
   :header-rows: 1

   * - Figure
     - P11
     - P13
   * - Worst setup slack, SS
     - -110.2 ps
     - -7.0 ps
   * - Total negative setup slack
     - -10,433.6 ps
     - -21.7 ps
   * - Worst hold slack (repair log)
     - -61.7 ps (RSZ-0064)
     - -10.6 ps (RSZ-0064)
   * - Overflow
     - 0
     - 0

The worst setup path left is a feedthrough input,
``ft_near_cfg_data[23]`` to ``u_regs/ft_far_cfg_data[23]``, through one cell
from the data-leg repair and one from the clock-tree stage's hold repair.
The worst hold path left is the input ``ft_far_in_vlast``, whose only pins
had no setup room for a further cell.

Detailed routing
----------------

P13's detailed routing ran on 10 threads, beside the top's ECO
(peak memory of both together 41 GB of 47). Violations after each pass, P11's
for comparison (P11 on 8 threads, 2 h 49 min to 0):

::

   P13: 35,653 15,866 15,283 3,449 1,465 844 567 418 338 216 111 88 62 54 46 43 35 165 87 49 26 22 19 16
         12 12 12 5 5 5 5 4 4 4 4 4 4 4 4 4 (40 passes)
   P11: 36,619 15,614 14,936 3,033 1,228 635 462 398 342 239 192 183 134 89 33 10 7 7 6 4 4 0

The twelve left after pass 25 lie in the gather crossbar, at x 80 to 93 um, where
signal wires on M3 meet the VSS straps (metal spacing, end-of-line keep-out
and two shorts on M2 and M5).
Four were left after the 40th pass, 3 h 52 min in, where the routing
still stood when the session ended it. P13 has no routed database.

Status
------

P11 stays the slice's layout of record and the figures of its sign-off run
stand in ``signoff/pending``. The committed slice configuration is P13's
(``flow/xfb_slice/config.mk``), so a rebuild from the clean checkout makes
P13, whose detailed routing has not yet ended. The next step is to
route P13 again to the end and sign it off, with the output port buffers
(``XFB_PORT_BUFFERS``) in a run of their own.
