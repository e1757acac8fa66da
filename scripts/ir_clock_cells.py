# IR drop at clock buffers and gates

import argparse
import collections
import csv
import glob
import gzip
import json
import os
import re
import shutil
import sys
from pathlib import Path

import odb

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY_TYPES = ("POWER", "GROUND")
RAIL_WORDS = {"POWER": "drop", "GROUND": "rise"}

printed = []


class CheckError(Exception):
    pass


def log(message):
    printed.append(message)
    print(f"ir_clock_cells: {message}", flush=True)


def rail_name(kind):
    return f"{'VDD' if kind == 'POWER' else 'VSS'} {RAIL_WORDS[kind]}"


def load_block(path):
    if not path.is_file():
        raise CheckError(f"missing database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no block")
    return database, chip.getBlock()


def design_clocks(path):
    if not path.is_file():
        raise CheckError(f"missing design file {path}")
    ports = [clock["port"] for clock in json.loads(path.read_text()).get("clocks") or []]
    if not ports:
        raise CheckError(f"{path} names no clock")
    return ports


def gate_masters(patterns):
    # Liberty's clock_gating_integrated_cell marks the gates, whatever their names
    files = sorted({path for pattern in patterns for path in glob.glob(os.path.expandvars(pattern))})
    if not files:
        raise CheckError(f"no Liberty file matches {' '.join(patterns)}")
    found = set()
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cells = [(match.start(), match[1]) for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', text, re.M)]
        for match in re.finditer(r"\bclock_gating_integrated_cell\s*:", text):
            owners = [name for start, name in cells if start < match.start()]
            if owners:
                found.add(owners[-1])
    if not found:
        raise CheckError("the Liberty files name no integrated clock gate")
    return found


def is_signal(term):
    return term.getSigType() not in SUPPLY_TYPES


def clock_cells(block, ports, gates, level):
    """Buffers, inverters and gates on the clock nets, traced from the clock ports."""
    nets = []
    for port in ports:
        terminal = block.findBTerm(port)
        if terminal is None or terminal.getNet() is None:
            raise CheckError(f"{level} has no clock port {port}")
        nets.append(terminal.getNet())
    log(f"{level}: tracing the clock nets from {', '.join(ports)}")

    cells = {}
    sinks = 0
    macros = set()
    ends = []
    seen = {net.getId() for net in nets}
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            term = iterm.getMTerm()
            if not iterm.isInputSignal() or not is_signal(term):
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            inputs = [each for each in master.getMTerms() if is_signal(each) and each.getIoType() == "INPUT"]
            outputs = [each for each in master.getMTerms() if is_signal(each) and each.getIoType() == "OUTPUT"]
            if master.isBlock():
                macros.add(inst.getName())
                continue
            if master.getName() in gates and term.getSigType() == "CLOCK":
                kind = "gate"
            elif any(each.getSigType() == "CLOCK" for each in master.getMTerms()):
                sinks += 1
                if term.getSigType() != "CLOCK":
                    ends.append(f"{inst.getName()}/{term.getName()}")
                continue
            elif len(inputs) == 1 and len(outputs) == 1:
                driven = [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
                loaded = any(any(each.isInputSignal() for each in net_out.getITerms()) or net_out.getBTerms()
                             for net_out in driven)
                kind = "buffer" if loaded else "load"
            else:
                ends.append(f"{inst.getName()}/{term.getName()}")
                continue
            cells[inst.getName()] = (inst, kind)
            for out in inst.getITerms():
                net_out = out.getNet()
                if out.isOutputSignal() and net_out is not None and net_out.getId() not in seen:
                    seen.add(net_out.getId())
                    nets.append(net_out)

    kinds = collections.Counter(kind for _, kind in cells.values())
    log(f"{level}: {kinds['buffer']} buffers and inverters, {kinds['load']} dummy loads, {kinds['gate']} clock gates, "
        f"{sinks} clocked cells, {len(macros)} macros on the clock nets")
    if ends:
        log(f"{level}: NOTE a clock net ends on {len(ends)} pins that are not clock pins, "
            f"e.g. {', '.join(ends[:3])}")
    if not cells:
        raise CheckError(f"{level} has no clock buffer or gate")
    return cells


def supply_pins(inst):
    pins = {}
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in SUPPLY_TYPES:
            if iterm.getNet() is None:
                raise CheckError(f"{inst.getName()}/{iterm.getMTerm().getName()} is on no supply net")
            pins[iterm.getMTerm().getName()] = (iterm.getNet().getName(), kind)
    return pins


def read_voltages(path):
    if not path.is_file():
        raise CheckError(f"missing voltage file {path}")
    table = {}
    with open(path, newline="") as stream:
        header = stream.readline().rstrip("\r\n").split(",")
        if [word.strip() for word in header] != HEADER:
            raise CheckError(f"{path}:1: unparsed header {','.join(header)}")
        for number, line in enumerate(stream, start=2):
            # Instance names may hold commas, so the columns are cut from the right
            fields = line.rstrip("\r\n").rsplit(",", 5)
            try:
                if len(fields) != 6:
                    raise ValueError
                float(fields[3])
                float(fields[4])
                volts = float(fields[5])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            table.setdefault((fields[0], fields[1]), []).append(volts)
    if not table:
        raise CheckError(f"{path} holds no voltage")
    log(f"read {len(table)} pins from {path}")
    return table


def run_supply(folder, net):
    # The solver's own report in the log gives the supply it fed the net with
    logs = sorted(folder.glob("ir/*.log")) + sorted(folder.glob("ir/**/*.log"))
    for path in logs:
        text = path.read_text(errors="replace")
        for block in re.finditer(r"Net\s*:\s*(\S+)\s*\n(?:.*\n){0,3}?\s*Supply voltage\s*:\s*([-\d.eE+]+)\s*V", text):
            if block[1] == net:
                return float(block[2]), path
    raise CheckError(f"no supply voltage of {net} in the logs under {folder / 'ir'}")


class Level:
    def __init__(self, name, folder, database, ports, gates, supply):
        self.name = name
        self.folder = folder
        if not folder.is_dir():
            raise CheckError(f"missing sign-off folder {folder}")

        # Sign-off renames some instances as it exports the layout, so its own copy matches the voltage files
        database = database or folder / "layout" / "final.odb"
        self.database, self.block = load_block(database)
        self.database_time = database.stat().st_mtime
        log(f"{name}: read {database} ({self.block.getName()})")
        self.cells = clock_cells(self.block, ports, gates, name)
        self.rails = {}
        for inst, _ in self.cells.values():
            for net, kind in supply_pins(inst).values():
                self.rails[net] = kind
        if sorted(self.rails.values()) != sorted(SUPPLY_TYPES):
            raise CheckError(f"{name}: the clock cells are on {self.rails}, not one power and one ground net")
        self.volts = {}
        self.supply = {}
        for net, kind in self.rails.items():
            self.read_net(net, kind, supply)

    def read_net(self, net, kind, supply):
        self.rails[net] = kind
        path = self.folder / "ir" / f"{net}.voltage.csv"
        self.volts[net] = read_voltages(path)

        # Voltages of another layout would match some names by chance
        names = {inst.getName() for inst in self.block.getInsts()}
        strangers = sorted({name for name, _ in self.volts[net]} - names)
        if strangers:
            raise CheckError(f"{path} names {len(strangers)} instances that {self.block.getName()} lacks, "
                             f"e.g. {strangers[0]}, so it is of another layout")
        if path.stat().st_mtime < self.database_time:
            log(f"{self.name}: NOTE {path} is older than the database")
        if kind == "GROUND":
            self.supply[net] = 0.0
        elif supply:
            self.supply[net] = supply
            log(f"{self.name}: {net} at {supply:.3f} V, as given")
        else:
            self.supply[net], source = run_supply(self.folder, net)
            log(f"{self.name}: {net} fed at {self.supply[net]:.3f} V ({source})")

    def drop(self, inst, pin, net):
        volts = self.volts[net].get((inst.getName(), pin))
        if not volts:
            return None
        return self.supply[net] - min(volts) if self.rails[net] == "POWER" else max(volts)

    def cell_drops(self):
        drops = {}
        missing = []
        for name, (inst, kind) in self.cells.items():
            for pin, (net, rail) in supply_pins(inst).items():
                value = self.drop(inst, pin, net)
                if value is None:
                    missing.append(f"{name}/{pin}")
                    continue
                if value > drops.get((name, rail), (-1.0,))[0]:
                    drops[(name, rail)] = (value, inst.getMaster().getName(), kind)
        if missing:
            raise CheckError(f"{self.name}: {len(missing)} clock cell pins have no voltage, "
                             f"e.g. {', '.join(missing[:3])}")
        return drops


def slice_pin_drops(inner, outer, master):
    instances = sorted((inst for inst in outer.block.getInsts() if inst.getMaster().getName() == master),
                       key=lambda inst: inst.getName())
    if not instances:
        raise CheckError(f"the top has no instance of {master}")
    die = inner.block.getDieArea()
    scale = outer.block.getDbUnitsPerMicron() / inner.block.getDbUnitsPerMicron()
    cell = instances[0].getMaster()
    if (cell.getWidth(), cell.getHeight()) != (round(die.dx() * scale), round(die.dy() * scale)):
        raise CheckError(f"the top's {master} is {cell.getWidth()} x {cell.getHeight()}, "
                         f"not the slice's {die.dx()} x {die.dy()}, so the runs are of different slices")
    ports = {}
    for terminal in inner.block.getBTerms():
        if terminal.getSigType() in SUPPLY_TYPES and terminal.getNet() is not None:
            ports[terminal.getNet().getName()] = terminal.getName()
    pins = {}
    for inst in instances:
        nets = supply_pins(inst)
        for net, rail in inner.rails.items():
            pin = ports.get(net)
            if pin not in nets:
                raise CheckError(f"{inst.getName()} has no supply pin for the slice's net {net}")
            outer_net = nets[pin][0]
            if outer_net not in outer.volts:
                outer.read_net(outer_net, rail, None)
            value = outer.drop(inst, pin, outer_net)
            if value is None:
                raise CheckError(f"top: the slice pin {inst.getName()}/{pin} has no voltage")
            pins[(inst.getName(), rail)] = value
    return pins


def judge(args, limit_mv):
    gates = gate_masters(args.liberty)
    log(f"{len(gates)} clock gate cells in the Liberty files")
    inner = Level("slice", args.slice, args.slice_odb, design_clocks(args.slice_design), gates, args.supply_v)
    own = inner.cell_drops()
    rows = []
    if args.slice_only:
        for (name, rail), (value, master, kind) in own.items():
            rows.append(("slice", name, master, kind, rail, 0.0, value))
    else:
        outer = Level("top", args.top, args.top_odb, design_clocks(args.top_design), gates, args.supply_v)
        pins = slice_pin_drops(inner, outer, args.slice_master or inner.block.getName())
        for (slice_name, rail), pin_value in sorted(pins.items(), key=lambda item: (item[0][0], item[0][1] != "POWER")):
            log(f"top: {rail_name(rail)} at the pins of {slice_name} {pin_value * 1e3:.2f} mV "
                f"({100 * pin_value / args.nominal_v:.3f}%, share {args.top_share_pct:g}%)")
        for (name, rail), (value, master, kind) in own.items():
            for (slice_name, pin_rail), pin_value in pins.items():
                if pin_rail == rail:
                    rows.append(("slice", f"{slice_name}/{name}", master, kind, rail, pin_value, value))
        for (name, rail), (value, master, kind) in outer.cell_drops().items():
            rows.append(("top", name, master, kind, rail, 0.0, value))

    # Keep every cell's figures
    rows.sort(key=lambda row: -(row[5] + row[6]))
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        with open(args.report, "w", newline="") as stream:
            writer = csv.writer(stream, delimiter="\t")
            writer.writerow(["level", "instance", "cell", "kind", "rail", "top_pin_mv", "own_mv", "sum_mv", "sum_pct"])
            for level, name, master, kind, rail, pin_value, value in rows:
                total = pin_value + value
                writer.writerow([level, name, master, kind, "VDD" if rail == "POWER" else "VSS",
                                 f"{pin_value * 1e3:.3f}", f"{value * 1e3:.3f}", f"{total * 1e3:.3f}",
                                 f"{100 * total / args.nominal_v:.4f}"])
        log(f"wrote {len(rows)} rows to {args.report}")

    # Show the worst cells of each rail
    for rail in SUPPLY_TYPES:
        ranked = [row for row in rows if row[4] == rail]
        for level in ("slice", "top"):
            mine = [row for row in ranked if row[0] == level]
            if not mine:
                continue
            own_worst = max(row[6] for row in mine)
            extra = f", slice share {args.slice_share_pct:g}%" if level == "slice" else ""
            log(f"{level}: {rail_name(rail)} inside, worst {own_worst * 1e3:.2f} mV "
                f"({100 * own_worst / args.nominal_v:.3f}%{extra})")
        log(f"{rail_name(rail)}, worst clock cells{'' if args.slice_only else ' with both levels added'}:")
        for level, name, master, kind, _, pin_value, value in ranked[:args.worst]:
            total = pin_value + value
            log(f"  {total * 1e3:6.2f} mV {100 * total / args.nominal_v:6.3f}%  "
                f"({pin_value * 1e3:5.2f} + {value * 1e3:5.2f})  {kind:6s} {master:22s} {level} {name}")

    over = [row for row in rows if row[5] + row[6] > limit_mv / 1e3]
    return rows, over


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at every clock buffer and gate, both levels added")
    parser.add_argument("--slice", type=Path, default=Path("build/signoff/xfb_slice"), help="sign-off folder")
    parser.add_argument("--top", type=Path, default=Path("build/signoff/xfb"), help="sign-off folder")
    parser.add_argument("--slice-odb", type=Path, help="default: the sign-off folder's layout/final.odb")
    parser.add_argument("--top-odb", type=Path, help="default: the sign-off folder's layout/final.odb")
    parser.add_argument("--slice-design", type=Path, default=Path("designs/xfb_slice.json"))
    parser.add_argument("--slice-master", help="the slice's master at the top; default: the slice block's name")
    parser.add_argument("--top-design", type=Path, default=Path("design.json"))
    parser.add_argument("--liberty", nargs="+",
                        default=["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_*.lib*"])
    parser.add_argument("--nominal-v", type=float, default=0.63)
    parser.add_argument("--limit-pct", type=float, default=1.6, help="both levels added, of the nominal supply")
    parser.add_argument("--top-share-pct", type=float, default=1.0)
    parser.add_argument("--slice-share-pct", type=float, default=0.6)
    parser.add_argument("--slice-only", action="store_true", help="the slice alone, held to its own share")
    parser.add_argument("--supply-v", type=float, help="the runs' supply, where their logs don't give it")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--bad", action="store_true", help="check bad copies of the slice's voltage files instead")
    parser.add_argument("--work", type=Path, default=Path("build/ir_clock_cells"))
    args = parser.parse_args()
    limit_pct = args.slice_share_pct if args.slice_only else args.limit_pct
    limit_mv = limit_pct * args.nominal_v * 10

    if args.bad:
        return bad_inputs(args, limit_mv)
    try:
        rows, over = judge(args, limit_mv)
    except (CheckError, OSError) as error:
        log(f"FAIL {error}")
        return 1
    worst = rows[0]
    total = worst[5] + worst[6]
    scope = "slice alone" if args.slice_only else "both levels added"
    if not args.slice_only:
        log(f"static drop scales with current, so at 1.25 times the workload's power the worst would be "
            f"{125 * total / args.nominal_v:.3f}% against the specification's 2%")
    verdict = "FAIL" if over else "PASS"
    log(f"{verdict} worst {total * 1e3:.2f} mV ({100 * total / args.nominal_v:.3f}%) at {worst[0]} {worst[1]} "
        f"({rail_name(worst[4])}), {len(over)} of {len(rows)} cell rails over {limit_mv:.2f} mV "
        f"({limit_pct:g}% of {args.nominal_v:g} V), {scope}")
    return 1 if over else 0


# Bad copies of the slice's voltage files
def bad_inputs(args, limit_mv):
    work = args.work / "bad"
    args.slice_odb = args.slice_odb or args.slice / "layout" / "final.odb"
    try:
        source = args.slice / "ir"
        if not source.is_dir():
            raise CheckError(f"missing {source}")
        gates = gate_masters(args.liberty)
        inner = Level("slice", args.slice, args.slice_odb, design_clocks(args.slice_design), gates, args.supply_v)
        power = [net for net, kind in inner.rails.items() if kind == "POWER"][0]
        ground = [net for net, kind in inner.rails.items() if kind == "GROUND"][0]
        victim, (inst, _) = sorted(inner.cells.items())[0]
        pin = [pin for pin, (net, _) in supply_pins(inst).items() if net == power][0]
    except (CheckError, OSError) as error:
        log(f"FAIL {error}")
        return 1

    def copy(name):
        folder = work / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(source, folder / "ir", ignore=shutil.ignore_patterns("*.current.csv"))
        return folder

    # One clock buffer's supply pin sunk past the limit
    hot = copy("hot_cell")
    path = hot / "ir" / f"{power}.voltage.csv"
    sunk = inner.supply[power] - limit_mv / 1e3 - 0.002
    lines = path.read_text().splitlines(keepends=True)
    prefix = f"{victim},{pin},"
    lines = [line if not line.startswith(prefix) else ",".join(line.split(",")[:-1] + [f"{sunk:.6f}\n"])
             for line in lines]
    path.write_text("".join(lines))

    # The ground net's voltage file left out
    absent = copy("absent_file")
    (absent / "ir" / f"{ground}.voltage.csv").unlink()

    # A line cut short
    cut = copy("cut_line")
    path = cut / "ir" / f"{ground}.voltage.csv"
    lines = path.read_text().splitlines(keepends=True)
    lines[len(lines) // 2] = lines[len(lines) // 2].rsplit(",", 2)[0] + "\n"
    path.write_text("".join(lines))

    cases = [("hot_cell", hot, f"{victim}/{pin} at {sunk:.6f} V", "over"),
             ("absent_file", absent, f"no {ground}.voltage.csv", "missing voltage file"),
             ("cut_line", cut, f"line {len(lines) // 2 + 1} of {ground}.voltage.csv cut short", "unparsed line")]
    missed = 0
    for name, folder, description, reason in cases:
        log(f"bad input {name}: {description}, {folder}")
        first = len(printed)
        args.slice = folder
        try:
            rows, over = judge(args, limit_mv)
            if over:
                worst = rows[0]
                log(f"FAIL worst {(worst[5] + worst[6]) * 1e3:.2f} mV at {worst[0]} {worst[1]}, "
                    f"{len(over)} cell rails over {limit_mv:.2f} mV")
            else:
                log(f"PASS {len(rows)} cell rails within {limit_mv:.2f} mV")
        except (CheckError, OSError) as error:
            log(f"FAIL {error}")
        if any(line.startswith("FAIL") and reason in line for line in printed[first:]):
            log(f"bad input {name}: failed on '{reason}', as it should")
        else:
            missed += 1
            log(f"bad input {name}: MISSED, no FAIL on '{reason}'")
    if missed:
        log(f"{missed} of {len(cases)} bad inputs MISSED")
        return 0
    log(f"FAIL on all {len(cases)} bad inputs")
    return 1


if __name__ == "__main__":
    sys.exit(main())
