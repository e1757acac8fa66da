Top routing and sign-off (T14)
==============================

T14 takes the top from the placement of T10 through the clock tree, global
and detailed routing, fill and GDS, with the slice's views from P11. Hold is
not repaired at the top in this pass, and no repair runs after global
routing (record "Top routing"). Detailed routing ended with no violation
after 1 h 53 min on 8 threads:

::

   [INFO DRT-0199]   Number of violations = 22828.   (first pass)
   [INFO DRT-0199]   Number of violations = 3809.
   [INFO DRT-0199]   Number of violations = 3312.
   [INFO DRT-0199]   Number of violations = 229.
   ...
   [INFO DRT-0199]   Number of violations = 0.

.. image:: xfb_route.png

Sign-off
--------

``signoff run signoff/xfb.toml`` read the final layout in two runs side by
side: every layout, logic and timing check, recorded into
``runs/signoff.csv``, and the decks (DRC and LVS) in a run of their own. The
function checks of the same RTL (commit 16a224d) were recorded before, and
pass. The layout run was made again once the top's clock-domain crossings
were listed and ``ahb_htrans[0]`` was allowed unread, and the rows of
``signoff/pending`` under which nothing failed were removed. Its verdict is
PARTIAL, with 17 checks passing: placement, grid, macros, routing,
parasitics, corners, power, size, structure, crossings, equivalence, the RTL
match, gate-level simulation and the SDC checks (sdc, constrained,
exceptions). The decks run passed DRC (2,234 s, on 206 of the die's 1,027
windows, the deck's own draw) and LVS (452 s, traced to the cells' and
blocks' pins, since the kit has no LVS deck). Open: slack, clocks,
electrical, IR drop, levels (the slice's own run is OPEN) and goals (no
bench in the layout run).

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - Limit
   * - Setup, SS, func
     - -1,061.1 ps, 3,514 of 15,325 endpoints
     - 0
   * - Hold, SS / FF
     - -475.6 / -425.2 ps, 2,968 / 3,990 endpoints
     - 0
   * - Clock-pin slew, TT
     - 628.7 ps on 14 pins
     - 60 ps
   * - Port skew, SS
     - 200.1 ps, 587 of 852 port registers
     - 50 ps
   * - Slew over 320 ps, SS
     - 1,042 pins
     - none
   * - IR drop, VDD / VSS
     - 3.44% / 4.94%
     - 1.2%
   * - Power (workload, TT)
     - 179.0 mW, 7.4 mW of it in the top's clock
     -
   * - Cells, all levels
     - 151,294 (25,254 logic cells in the top)
     -
   * - Wire
     - 635,420 um
     -

Causes
------

* Setup. The worst paths run from the staging registers to the SRAM write
  data, whose nets fan out to eight SRAMs across both pin channels. With no
  repair after global routing their slew reached 1.7 ns, and the same holds
  for the merge's clock gate enables.
* Hold and clock skew. The top's register tree is balanced to the slices'
  clock pins, whose views carry the slices' own insertion delay, and its
  gated branches and the east SRAM channel come out up to 170 ps apart at FF
  before repair. Hold repair at the tree could not absorb it (record "Top
  routing"). The register ``u_stage/data_select[6]`` hangs on a clock net
  with 628.7 ps of slew, which also breaks its pulse width.
* IR drop. The worst VDD drop is at the east SRAM clock buffers in the
  center, and the worst VSS rise at the AXI4 port buffers on the south edge,
  where the top's M5 and M6 straps end and the nearest bump rows stand at
  38.25 um and 83.25 um.

Not run or unchecked
--------------------

* The whole run in one session. The function checks, the layout checks and
  the decks were run in three sessions on the same RTL and layout, so no
  single run gives the top's verdict.
* DRC judged 206 of 1,027 windows, as drawn by the deck, and 210,503
  markers in 17 rules that stock blocks break too are not judged.
