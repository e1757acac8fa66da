# Haven-XFB

Haven-XFB is the multiview stream-out unit of a VR-capable GPU's geometry engine. It makes a transformed copy of every vertex for up to four views, formats the copies into up to four stream-out buffers and writes them to memory over AXI4 in API order. It is built in ASAP7 at 1.0 GHz as two hardened levels, the slice `xfb_slice` (placed four times) and the top `xfb`.

![Placed top level](runs/xfb_place.png)

The design is not signed off. No target below has been measured yet.

| Target | Limit | Measured |
|---|---|---|
| Static IR drop per rail, at 1.25 times power-virus power | 3% or less | not measured yet |
| Static IR drop at every clock buffer and clock gate, same load | 2% or less | not measured yet |
| Setup and hold, `func` and `shift`, final layout, both levels | closed | not measured yet |
| SLVT share of cells, each level | 28% or less | not measured yet |
| `latency_cycles` (first view-0 W beat after a vertex's first input beat) | 24 or less | not measured yet |
| `tri4_cycles` (four-view triangle, steady state) | 24 | not measured yet |
| `tri2_cycles` | 12 | not measured yet |
| `tri1_cycles` | 12 | not measured yet |
| Cells in a slice | about 23,000 | not measured yet |
| Cells in the top, its own | about 17,000 | not measured yet |
| Utilization of each slice and of the top's own region | 53% | not measured yet |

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
