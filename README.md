# Haven-XFB

Haven-XFB is the multiview stream-out unit of a VR-capable GPU's geometry engine. It makes a transformed copy of every vertex for up to four views, formats the copies into up to four stream-out buffers and writes them to memory over AXI4 in API order. It is built in ASAP7 at 1.0 GHz as two hardened levels, the slice `xfb_slice` (placed four times) and the top `xfb`.

![Routed slice, run P11](runs/xfb_slice_route.png)

![Routed slice, run P16 (the flow of record)](runs/xfb_slice_p16_route.png)

The design is not signed off. Neither level says SIGNOFF PASS, and the
layouts that were signed off and recorded (the slice in run P11 and the top
in run T22, both in `runs/signoff.csv`) were built by earlier flows and an
ECO, not by `make layout` at one commit.

The flow now has one configuration of record per level, and `make layout`
runs it from synthesis to GDS with the closing flavour swaps chained into
the detailed-routing stage (run record "Slice closure", P15 and P16). The
slice's SRAM clock pins are clocked 55 ps before its registers' mean at FF,
hold is repaired on the data legs after the tree, slew and wire length
after the last hold repair, and every port that meets logic gets a buffer.
Three RTL changes after the freeze, each with its reason from a report or a
failing run, are in the record "RTL freeze": the gather crossbar's one-hot
lane selects, the input FIFO's one-hot read select, and the merge that joins
a line in its own register (the latency of views 0 and 3, now 24 cycles).

P16 is the slice rebuilt by that flow from a clean clone of commit
`02823c4`. Its global routing ended with no overflow and no slew or
capacitance miss, at -12.2 ps of setup and -13.2 ps of hold, both on
feedthrough ports. Its detailed routing ended with no marker in the
router's report after 23 passes (2 h 50 min on 12 threads), and the closing
swaps took setup from -33.6 to -7.1 ps on the route's extraction. Its
sign-off run, read as far as it had come at this landing and not recorded,
is open on setup alone among the timing checks (-12.8 ps at SS, 21
endpoints, hold met) and passes electrical and clocks, but fails routing,
DRC and LVS on the written layout. The router's database from before the
closing swaps and the fill passes the routing check, so one of those two
steps breaks the written layout (run record "Slice closure", P16). The top's planned clock tree and north strip (run record "Top clock
plan and north strip") end global routing with no overflow and every trunk
net on its non-default rule, at +0.5 ps of setup in T23 and -1.2 ps in T24,
which joins the rest of the flow of record and reads P11's views written
again. The top has not been routed on the new flow or on P16's views.

The slice's timing views are now written so that the top reads the slice's
pins as flat timing does (record "Slice views against flat timing"). With
P11's views written again, T22's sign-off reads -548.3 ps of setup (312
endpoints) and -34.5 ps of hold at FF, where the old views read -11.8 ps, so
the old views hid misses at the slice pins. The figures below name their
run, which the table of runs in `runs/` describes.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Static IR drop per rail, at 1.25 times power-virus power | 3% or less (1.2% a level at the workload's power) | slice 0.29% (VDD) and 0.30% (VSS) at its M6 pins; top 1.09% (VDD) and 0.92% (VSS) | P11 and T22 sign-off |
| Static IR drop at every clock buffer and clock gate, same load | 2% or less (1.6% for both levels together) | slice alone 0.32% (VDD) and 0.34% (VSS); both levels added 1.50% at `u_slice2/clkbuf_3_2_0_clk_regs` | P11, T18d, `scripts/ir_clock_cells.py` |
| Setup, `func`, slow corner | closed on the final layout | slice -90.7 ps (347 endpoints); top -548.3 ps (259 endpoints, 11.97 ns in all) | P11 and T22 sign-off |
| Hold, fast corner, both modes | closed on the final layout | slice -63.3 ps (43 endpoints); top -11.8 ps (8 endpoints) | P11 and T22 sign-off |
| Setup, `shift` | closed on the final layout | slice met; top met (+199.4 ps at SS) | P11 and T22 sign-off |
| SLVT share of cells | 28% or less at each level | slice 20.9% (of 38,868 cells); top 17.3% (of 36,102 cells) | P11 and T22 `6_final.odb`, `make check-slvt` |
| `latency_cycles` | 24 or less | 21; 24 for views 0 and 3 into one buffer of a 1-dword record (`make sim-latency-views03`) | bench, commit b9e95ef |
| `tri4_cycles` | 24 | 24 | bench, commit b9e95ef |
| `tri2_cycles` | 12 | 12 | bench, commit b9e95ef |
| `tri1_cycles` | 12 | 12 | bench, commit b9e95ef |
| Cells in a slice | about 23,000 (estimate) | 34,921 synthesized | P11 sign-off |
| Cells in the top, its own | about 17,000 (estimate) | 27,530 synthesized; 151,294 at all levels | T14 sign-off |
| Utilization of the slice and of the top's own region | 53% | 54% (7,931 um2) and 52.1% placed | P16, T10 |

Closed: the bench, coverage and mutants at both levels; DRC, LVS, routing,
equivalence, the RTL match, gate-level simulation, power, structure, IR
drop and the SDC checks at the slice (P11); LVS, routing, equivalence, the
RTL match, structure, crossings, gate-level simulation, power, IR drop, the
goals and the SDC checks at the top (T22), and the clock cells' IR drop
across the levels; DRC at the top (T22); the four-state reset check (`make
check-xprop`, which Icarus could not elaborate from commit `16a224d` until
this milestone); the latency bound in every configuration that the bench and
a sweep of 1,460 configurations measured. Open, each in `signoff/pending`
with its figure: both levels' setup and hold, the slice's clock-pin slew and
slew, the top's port skew, clock-pin slew, slew and capacitance, and the
top's levels check; flat timing across the levels; the slice's placed
utilization, above the 53% that its outline was derived from; one top
mutant (92) without a killing run or a proof.

## Tools

- `signoff`, the installed sign-off command (required)
- OpenROAD-flow-scripts in `$FLOW_HOME`, with Yosys (`read_slang` built in) and OpenROAD
- Verilator and Icarus Verilog
- Python 3

## Running

| Command | What it does |
|---|---|
| `make model` | runs the reference model and writes the bench's vectors to `tests/cases/` |
| `make sim` | builds the testbench with Verilator and runs every bench run |
| `make sim-latency-views03` | runs the bench's latency run for views 0 and 3 into one buffer of a 1-dword record, which fails over 24 cycles |
| `make sim-credit-wait` | runs the bench's run that holds the input idle inside primitives until the outer slices run out of input credits |
| `make sim-latency-idle` | prints the latency with idle cycles inside primitives (`IDLE_PERCENT`, `IDLE_SEEDS`) |
| `make prove-unreachable` | proves that the logic of the mutants that no run sees stays unseen at the ports (`prove-unreachable-bad` shows each proof failing on a bad input) |
| `make synth` | synthesizes both levels |
| `make place` | takes both levels through placement |
| `make layout` | takes both levels to GDS, the slice's timing views between them |
| `make handoff` | takes both levels to GDS, collects the hand-off views of each (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode) in `build/handoff/` and checks each LEF against its GDS and netlist |
| `make signoff` | rebuilds both levels from a clean checkout, then runs `signoff` at each level and the project's own checks |
| `make ci` | runs what continuous integration runs |

The test command is `bash .ci/run`.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and `rtl/models/` for the SRAM models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | test inputs written by the project |
| `tests/fixtures/` | files taken from elsewhere |
| `constraints/` | SDC of each level by mode |
| `flow/` | ORFS configurations and hooks of both levels |
| `scripts/` | project checks beside `signoff` |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, plan, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
