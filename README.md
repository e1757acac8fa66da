# Haven-XFB

Haven-XFB is the multiview stream-out unit of a VR-capable GPU's geometry engine. It makes a transformed copy of every vertex for up to four views, formats the copies into up to four stream-out buffers and writes them to memory over AXI4 in API order. It is built in ASAP7 at 1.0 GHz as two hardened levels, the slice `xfb_slice` (placed four times) and the top `xfb`.

![Routed top with its four slices, run T27](runs/xfb_t27_route.png)

The design is not signed off. Neither level says SIGNOFF PASS, and
neither level of this RTL has a finished layout.

* Slice. The last finished slice is F8 (recorded in `runs/signoff.csv`),
  of the RTL of `d62f270`. It passes every check of its full sign-off but
  hold at FF, which misses by 4.1 ps on 5 scan-link endpoints (open item
  `xfb_slice:slack`). Its RTL lacks the vertex store's count of a stored
  row at its read (`2d24318`), which the restart mend below needs. F11,
  the slice of this RTL with delay cells at global routing on its
  shortest scan links, did not finish its detailed route, whose markers
  stay in the gather crossbar (record "Slice F10: the store count and
  hold cells at global routing", section F11).
* Top. The last finished top is T22 (recorded), of the RTL of `c2e82db`.
  Its RTL lacks every mend below. The top of this RTL has run only as
  trials to global routing (records "Top T41 to T44" and "Top T45: the
  scheduler in a wider middle column").

The RTL mends these faults that the ports showed, each with a bench run
that fails before the mend and passes after it:

* The AHB-Lite slave holds an address phase that it samples in the last
  cycles of its own reset, with `ahb_hreadyout` low, and serves it when the
  reset ends. Before, a transfer at the first edge that an AHB-Lite master
  may use after `hresetn` rises was answered OKAY and lost.
* The admission compares the counts of its own cycle with the limit, and
  its terms cover the outer slices' start-up and, while an outer view is
  enabled, every slice's own restart window. Every stream of the bench that
  meets the full-rate rule carries a W beat in every cycle, and no vertex
  of the bench's runs and latency sweeps leaves after more than 24 cycles.
  Of 4,200 sampled streams, the 4,199 that meet the rule run at one W beat
  a cycle, with every vertex within 24 cycles (record "Outer slices'
  restart charge and the gather width of 8", section "Restart of every
  slice").
* The slices' gather width is fixed at 8 dwords, and any other
  `GATHER_DWORDS` stops elaboration (`make check-gather-width`). Before, a
  slice built at 4 put zeros on W, and at 4 the requirements' rate and
  latency were not met.

A scripted hold ECO on the routed slice (`flow/scripts/eco_hold.tcl`,
before the filler cells) added 234 delay cells on F8's route, but its
incremental route stalled at about 600 markers (run F8e). With cells on
the five endpoints of F8's sign-off alone (F8h) the route again stopped
on pins away from the new cells and left 431 markers after its first
pass. The flow leaves the ECO off (`XFB_ECO_HOLD = 0`). The script stays
in the tree, outside the build and CI, and runs at `0d1bc49` with
`XFB_ECO_HOLD = 1` on F8's router database. Instead, the slice's
global-route hook (`flow/scripts/hold_pins.tcl`) puts a delay cell on each
scan link under 15 ps of hold there, 506 cells on F11's placement, away
from the free sites kept beside the gather crossbar's multiplexer cells.

The top has run only as trials to global routing. With each staging pin
channel holding its own copy of the held write data (T33), the overflow
left the center between the staging SRAMs and moved to the spine under
the west slices. Holding only the spine under the slices, at 5%, lets
global placement converge (T42), and cells that legalization puts between
the slices are moved to the center's edges and to the spine (T43, T44).
The center still overflows where the scheduler's nets cross the west
pair's inner SRAM column (T44: 2,677 gcells at the 20th extra iteration).
After the scan swap the scheduler takes 2,700 um2, more than the plan's
middle column can hold, and a fence cannot hold it or the register file,
since the placer counts every blocked site of the core against a fence's
own area. Widening the middle column at the expense of the pin channels
(T45) made the overflow worse (10,055 gcells at the 10th extra
iteration), and splitting the scheduler across the column by the
partitioner moved it to the next column (T46, probes only). T45 took the
scheduler's worst path after the tree from -360.6 ps to -69.6 ps; setup
there was -196.9 ps, on the register file's read-back. The scheduler now
registers its restart and beat lookups a cycle ahead of the W beat count,
with the same output in every cycle of every bench run, which takes its
worst path alone from 691.9 ps to 593.4 ps before wire (record "Scheduler: the W beat
count and the restart tables"). Placed with it on T44's floorplan (T47, to placement
only), the W beat count and the register file's read-back meet setup,
but global placement left part of rank 0's restart logic at the die's
west end, 270 um from the rest of the scheduler, and setup at placement
is -954.4 ps (-86.0 ps without those endpoints).

The figures below name their run, which the table of runs in `runs/`
describes. "Recorded" marks the layouts in `runs/signoff.csv`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Static IR drop per rail, at 1.25 times power-virus power | 3% or less; at the workload's power, of 0.63 V, 8.4 mV (1.33%) for the top and 6.65 mV (1.06%) for the slice | slice 2.03 mV (0.32%, VDD) and 2.45 mV (0.39%, VSS); top 8.33 mV (1.32%) and 7.49 mV (1.19%) | P16fx and T27 sign-off (not recorded) |
| | | slice 2.88 mV (0.46%, VDD) and 2.69 mV (0.43%, VSS) at 27.75 mW, power window inside one long draw; 2.88 mV and 2.68 mV at 27.43 mW with the earlier window over all four draws | F8 sign-off (recorded, run f8) and F3 (run f3_win_before, the same layout) |
| | | top 7.65 mV (1.21%) and 6.46 mV (1.03%) | T22 sign-off (recorded) |
| Static IR drop at every clock buffer and clock gate, same load | 2% or less; 10.1 mV (1.6% of 0.63 V) for both levels together at the workload's power | slice alone 2.04 mV (0.32%, VDD) and 2.11 mV (0.335%, VSS); both levels added 9.45 mV (1.50%) at `u_slice2/clkbuf_3_2_0_clk_regs` | P11, T22, `scripts/ir_clock_cells.py` |
| Setup, `func`, slow corner | closed on the final layout | slice -12.8 ps (21 endpoints); top +19.5 ps | P16fx and T27 sign-off (not recorded) |
| | | slice +9.3 ps; top -548.3 ps (259 endpoints) | F8 and T22 sign-off (recorded) |
| Hold, every corner, both modes | closed on the final layout | slice met; top +6.0 ps at SS and +13.6 ps at FF | P16fx and T27 sign-off (not recorded) |
| | | slice -4.1 ps at FF (5 scan-link endpoints), +15.5 ps at SS; top -11.8 ps (8 endpoints) | F8 and T22 sign-off (recorded) |
| Setup, `shift` | closed on the final layout | slice met; top met (+247.3 ps) | P16fx and T27 sign-off |
| SLVT share of cells | 28% or less at each level | slice 14.2% (of 36,822 cells); top 17.3% (of 36,102 cells) | F8 and T22 `6_final.odb`, `scripts/slvt_share.py` |
| `latency_cycles` | 24 or less | 23; 24 for views 0 and 3 into one buffer of a 1-dword record (`make sim-latency-views03`); worst 24 over 3,600 configurations (`make sim-latency-sweep`) | bench of the RTL of `61bc885` (`make sim THREADS=2`, `make sim-latency-sweep`) |
| `tri4_cycles` | 24 | 24 | bench of `ce85717` (CI run ci_dry4) |
| `tri2_cycles` | 12 | 12; 12 with views 2 and 3 alone (`tri2_views23_cycles`) | bench of `ce85717` (CI run ci_dry4) |
| `tri1_cycles` | 12 | 12 | bench of `ce85717` (CI run ci_dry4) |
| Cells in a slice | about 23,000 (estimate) | 32,877 synthesized, 36,822 placed | F8 sign-off |
| Cells in the top, its own | about 17,000 (estimate) | 27,530 synthesized; 151,294 at all levels | T14 sign-off |
| Utilization of the slice and of the top's own region | 53% | 58.1% (5,581 um2 of cells and 2,809 um2 of SRAMs on 14,589 um2) and 52.1% placed | F8 sign-off, T10 |

Closed at the recorded layouts: the bench, coverage and mutants at both
levels; at the slice (F8) DRC, LVS, routing, equivalence, the RTL match
of its own RTL, gate-level simulation, power, structure, IR drop, clocks, electrical,
crossings, setup and the SDC checks; LVS, routing, DRC, equivalence,
structure, crossings, gate-level simulation, power, IR drop, the goals and
the SDC checks at the top (T22); the four-state reset check (`make
check-xprop`); the latency bound in every configuration that the bench and
a sweep of 3,600 configurations measured; the proofs of `make
prove-unreachable`. Open, each in `signoff/pending` with its figure: the
slice's hold at FF (4.1 ps on 5 scan links) and its RTL match, since F8
predates the vertex store's change; the top's setup and hold, port
skew, clock-pin slew, slew and capacitance at T22 and the top's levels
check, and the top of this RTL, which is not laid out, so that its RTL
match, power and drops before and after the power window's change are not
measured; flat timing across the levels; the slice's placed utilization,
above the 53% that its outline was derived from; top mutant 93 without a
killing run or a proof.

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
| `make check-gather-width` | elaborates the slice with a gather width of 4 and of 8 in Verilator and Yosys, and fails unless both refuse 4 with the gather's error and elaborate 8 (`check-gather-width-bad` shows it failing on a gather without its width check) |
| `make prove-unreachable` | proves that the logic of the mutants that no run sees stays unseen at the ports, and that the staging SRAMs get the same requests and written data as with one shared write bus (`prove-unreachable-bad` shows each proof failing on a bad input) |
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
