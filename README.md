# Haven-XFB

Haven-XFB is the multiview stream-out unit of a VR-capable GPU's geometry engine. It makes a transformed copy of every vertex for up to four views, formats the copies into up to four stream-out buffers and writes them to memory over AXI4 in API order. It is built in ASAP7 at 1.0 GHz as two hardened levels, the slice `xfb_slice` (placed four times) and the top `xfb`.

![Routed slice, run P11](runs/xfb_slice_route.png)

The design is not signed off. The RTL was frozen at commit `e679d8e`, and
commit `16a224d` made two changes after the freeze, each with its reason
from a report (run record "RTL freeze"). Both levels are routed to GDS with
no routing violation, the slice in run P11 and the top in run T14, once the
center's read and merge selects were split per SRAM pin channel and side.
Every `signoff` check has run on both. The slice fails four checks, and the
top fails on timing, clocks, slew and IR drop, since its clock tree is far
from balanced and this pass repaired neither its hold nor anything after
global routing. The figures below name their run, which the table of runs in
`runs/` describes.

Runs T15 and T18 take the top through a reworked clock tree, power grid and
repair after global routing (run record "Top closure"). T15 read setup
-143.5 ps at SS with 67 endpoints left after repair at global routing, and
its clock pins arrived within 118 ps (5% to 95%, SS), against about 770 ps
in T14. Its grid, rebuilt on T14's layout, read 1.08% (VDD) and 0.92% (VSS)
of IR drop in sign-off's check. T15's detailed routing did not finish.
T18 rebuilt the top from the committed flow. Its global routing no longer
settles in the north strip over the center's SRAMs, so it now ends with
142 tracks of overflow for detailed routing to clear, and after repair at
global routing T18b read setup -240.4 ps at SS with 1,027 endpoints left.
T18b's global-routing stage then stopped on EST-0005 and wrote no database.
Neither run has been detailed-routed, so neither has a sign-off run and the
table still gives T14.

![Routed top, run T14](runs/xfb_route.png)

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Static IR drop per rail, at 1.25 times power-virus power | 3% or less (1.2% a level at the workload's power) | slice 0.29% (VDD) and 0.30% (VSS) at its M6 pins; top 3.44% (VDD) and 4.94% (VSS) | P11 and T14 sign-off |
| Static IR drop at every clock buffer and clock gate, same load | 2% or less (1.6% for both levels together) | slice alone 0.32% (VDD) and 0.34% (VSS); both levels added 3.82% at the top's `clkbuf_sram_4` | P11, T14, `scripts/ir_clock_cells.py` |
| Setup, `func`, slow corner | closed on the final layout | slice -90.7 ps (347 endpoints); top -1,061.1 ps (3,514 endpoints), also flat | P11 and T14 sign-off, flat timing |
| Hold, fast corner, both modes | closed on the final layout | slice -63.3 ps (43 endpoints); top -425.2 ps (3,990 endpoints), not repaired | P11 and T14 sign-off |
| Setup, `shift` | closed on the final layout | slice met; top met (+148.7 ps at SS) | P11 and T14 sign-off, flat timing |
| SLVT share of cells | 28% or less at each level | slice 20.9% (8,118 of 38,868 cells); top 17.3% (of 30,585 cells) | P11 and T14 `6_final.odb` |
| `latency_cycles` | 24 or less | 22 | sign-off bench, commit 16a224d |
| `tri4_cycles` | 24 | 24 | sign-off bench, commit 16a224d |
| `tri2_cycles` | 12 | 12 | sign-off bench, commit 16a224d |
| `tri1_cycles` | 12 | 12 | sign-off bench, commit 16a224d |
| Cells in a slice | about 23,000 (estimate) | 34,921 synthesized | P11 sign-off |
| Cells in the top, its own | about 17,000 (estimate) | 27,530 synthesized; 151,294 at all levels | T14 sign-off |
| Utilization of the slice and of the top's own region | 53% | 54.2% and 52.1% placed | P11, T10 |

Closed: the bench, coverage and mutants at both levels; DRC, LVS, routing,
equivalence, the RTL match, gate-level simulation, power and the SDC checks
at the slice, and DRC, LVS, routing, equivalence, the RTL match, structure,
crossings, gate-level simulation, power and the SDC checks at the top; the top's global
routing (design review DR-1). Open, each in `signoff/pending` with its
figure: both levels' setup and hold, clock-pin slew and slew; the top's
clock tree (770 ps of skew at SS), IR drop and port skew; the slice's
unread input; flat timing and the clock cells' IR drop
across the levels; the latency of one configuration (25 cycles against 24);
the slice's placed utilization, 1.2 points above the 53% that its outline
was derived from. The slice's closure ECO reached GDS three times (P12c
with 116 open nets, P12d and P12e with one open net and a slower gather
crossbar, since the ECO sizes its new buffers without their wires), so P11
stays the slice's layout.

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
| `make -f flow/flow.mk eco-slice` | runs the slice's closure ECO on its routed database and the parasitics of its sign-off run, as flow variant `eco` |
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
