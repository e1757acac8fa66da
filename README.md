# Haven-XFB

Haven-XFB is the multiview stream-out unit of a VR-capable GPU's geometry engine. It makes a transformed copy of every vertex for up to four views, formats the copies into up to four stream-out buffers and writes them to memory over AXI4 in API order. It is built in ASAP7 at 1.0 GHz as two hardened levels, the slice `xfb_slice` (placed four times) and the top `xfb`.

![Placed top level, run T4](runs/xfb_place.png)

The design is not signed off. Both levels are placed on their designed
floorplans, and neither has a clock tree, routing or a full `signoff` run
yet. The figures below name their run, which `runs/index.rst` describes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Static IR drop per rail, at 1.25 times power-virus power | 3% or less | not measured yet | |
| Static IR drop at every clock buffer and clock gate, same load | 2% or less | not measured yet | |
| Setup, `func`, slow corner, slice | closed on the final layout | +43.1 ps after placement, ideal clocks | P5, commit ac062e9 |
| Setup, `func`, slow corner, top | closed on the final layout | -4.3 ps after placement, ideal clocks | T4, commit ac062e9 |
| Hold, `func`, fast corner, slice and top | closed on the final layout | +0.5 ps and +1.0 ps after placement | P5, T4 |
| Setup and hold, `shift` | closed on the final layout | not measured yet | |
| SLVT share of cells, slice and top | 28% or less | 19.7% and 13.7% after placement | P5, T4 |
| `latency_cycles` | 24 or less | 22 | bench, commit 15b200d |
| `tri4_cycles` | 24 | 24 | bench, commit 15b200d |
| `tri2_cycles` | 12 | 12 | bench, commit 15b200d |
| `tri1_cycles` | 12 | 12 | bench, commit 15b200d |
| Cells in a slice | about 23,000 (estimate) | 33,246 synthesized, 34,036 placed | first synthesis, P5 |
| Cells in the top, its own | about 17,000 (estimate) | 26,405 synthesized, 30,455 placed | first synthesis, T4 |
| Utilization of the slice and of the top's own region | 53% | 61.3% and 53.9% | P5, T4 |

Open items are listed in `signoff/pending`. In short: the slice's clock tree
runs out of hold buffers, the top misses setup after placement by 4.3 ps,
nothing is routed, IR drop and the shift mode are not measured, and one
configuration (views 0 and 3 with a 1-dword record) has a latency of 25
cycles. `GATHER_DWORDS` is 8, the only value that keeps two views at 12
cycles a triangle, so the slice is about 45% over its cell estimate
(`runs/synthesis.rst`).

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
