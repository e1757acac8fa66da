First synthesis
===============

Both levels were synthesized with the project's ORFS settings (slow corner,
LVT, RVT and SLVT cells, empty adder map, hierarchical synthesis) at a
1.0 ns clock. The counts are cells of the mapped netlist, with each macro
counted as one cell.

=====  ===============================  ======  =============
Level  Unit                             Cells   Plan estimate
=====  ===============================  ======  =============
slice  ``xfb_gather``                   13,246  6,000
slice  ``xfb_fma``                      6,903   4,000
slice  ``xfb_slice_in``                 6,680   4,500
slice  ``xfb_vstore``                   4,470   5,000
slice  ``xfb_slice_out``                1,113   1,500
slice  ``xfb_slice_regs``               778     2,000
slice  total                            33,246  23,000
top    ``xfb_sched``                    8,668   3,500
top    ``xfb_axi_wr``                   4,962   2,500
top    ``xfb_regs``                     4,873   4,000
top    ``xfb_stage``                    3,909   2,000
top    ``xfb_attr_in``                  2,213   1,500
top    ``xfb_merge``                    1,681   3,500
top    own total, 12 macros included    26,405  17,000
=====  ===============================  ======  =============

``GATHER_DWORDS`` stays at 8. A quick synthesis of the slice alone gave
23,485 cells at 8 and 20,364 at 4 (yosys with the kit's cells, no
buffering), but any value below 8 needs two cycles for each read-bus beat.
Two views would then take 24 cycles a triangle, against the specification's
12 (``bench_tri2_cycles``).

The slice is therefore about 45% over its estimate, most of it in the
gather's 48-to-1 crossbar of 256 bits at about 21 to 28 cells a bit. The
top's own logic is about 55% over, mostly in the scheduler's per-buffer
room, alignment and beat-count tables. Both are inside the limits' bar of
twice the plan (46,000 and 34,000).
