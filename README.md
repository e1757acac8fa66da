# Haven-XFB

Haven-XFB is the multiview stream-out unit of a VR-capable GPU's geometry engine. It makes a transformed copy of every vertex for up to four views, formats the copies into up to four stream-out buffers and writes them to memory over AXI4 in API order. It is built in ASAP7 at 1.0 GHz as two hardened levels, the slice `xfb_slice` (placed four times) and the top `xfb`.

![Routed slice, run P11](runs/xfb_slice_route.png)

The design is not signed off. The RTL is frozen at commit `e679d8e`
(`runs/rtl_freeze.rst`). The slice is routed to GDS (run P11) and has had
every `signoff` check, with four checks failing. The top is placed and has a
clock tree, but its global routing overflows over the center's SRAM columns
(runs T7 to T9), so it has no routed layout and none of its layout, logic or
timing checks can pass yet. The figures below name their run, which
`runs/index.rst` describes.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Static IR drop per rail, at 1.25 times power-virus power | 3% or less (1.2% a level at the workload's power) | slice 0.29% (VDD) and 0.30% (VSS) at its M6 pins; top not measured | P11 sign-off, commit e679d8e |
| Static IR drop at every clock buffer and clock gate, same load | 2% or less (1.6% for both levels together) | slice alone 0.32% (VDD) and 0.34% (VSS) at its clock buffers, against its 0.6% share; the sum with the top's drop not measured | P11 sign-off, `scripts/ir_clock_cells.py --slice-only` |
| Setup, `func`, slow corner | closed on the final layout | slice -90.7 ps (347 endpoints); top not routed | P11 sign-off |
| Hold, fast corner, both modes | closed on the final layout | slice -63.3 ps (43 endpoints); top not routed | P11 sign-off |
| Setup, `shift` | closed on the final layout | slice met; top not routed | P11 sign-off |
| SLVT share of cells | 28% or less at each level | slice 20.9% (8,118 of 38,868 cells); top 12.9% after its clock tree, not final | P11 `6_final.odb`, T8 `4_cts.odb` |
| `latency_cycles` | 24 or less | 22 | sign-off bench, commit e679d8e |
| `tri4_cycles` | 24 | 24 | sign-off bench, commit e679d8e |
| `tri2_cycles` | 12 | 12 | sign-off bench, commit e679d8e |
| `tri1_cycles` | 12 | 12 | sign-off bench, commit e679d8e |
| Cells in a slice | about 23,000 (estimate) | 34,921 synthesized | P11 sign-off |
| Cells in the top, its own | about 17,000 (estimate) | 27,264 synthesized | T8 sign-off size |
| Utilization of the slice and of the top's own region | 53% | 54.2% and 52.9% placed | P11, T7 |

Closed: the bench, coverage and mutants at both levels; the slice's DRC,
LVS, routing, equivalence, gate-level simulation, crossings and IR drop.
Open, each in `signoff/pending` with its figure: the slice's setup and hold,
clock-pin slew, signal slew and one unread input; the top's routing and
everything after it; flat timing across the levels; the latency of one
configuration (25 cycles against 24); the slice's placed utilization, 1.2
points above the 53% that its outline was derived from.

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
| `make synth` | synthesizes both levels |
| `make place` | takes both levels through placement |
| `make layout` | takes both levels to GDS, the slice's timing views between them |
| `make handoff` | builds the hand-off views of the top (GDS, LEF, Liberty, netlist, SPEF, SDC) |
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
