#!/usr/bin/env python3
# SLVT share of each level

import argparse
import collections
import pathlib
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor",
                "parameter", "localparam", "defparam", "genvar"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S")
IDENTIFIER = re.compile(r"\\\S|[A-Za-z_]")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class CheckError(Exception):
    pass


printed = []


def log(message):
    printed.append(message)
    print(f"slvt_share: {message}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Leaf cells of each module, and the submodules that each one holds."""
    text = COMMENTS.sub(" ", path.read_text(errors="replace"))
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]

    def where(position):
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    modules = {}
    index = 0
    while index < len(tokens):
        token, position = tokens[index]
        if token.startswith("`"):
            while index < len(tokens) and text.count("\n", position, tokens[index][1]) == 0:
                index += 1
            continue
        if token not in ("module", "macromodule") or index + 1 == len(tokens):
            raise CheckError(f"{where(position)}: unparsed text '{token}' outside a module")
        name = plain(tokens[index + 1][0])
        if name in modules:
            raise CheckError(f"{where(position)}: module {name} is defined twice")
        while index < len(tokens) and tokens[index][0] != ";":
            index += 1
        index += 1

        # Read the body a statement at a time
        cells = []
        statement = []
        while True:
            if index == len(tokens):
                raise CheckError(f"{path}: the file ends inside module {name}")
            token, position = tokens[index]
            index += 1
            if token == "endmodule":
                if statement:
                    raise CheckError(f"{where(statement[0][1])}: unfinished statement before endmodule")
                break
            if token != ";":
                statement.append((token, position))
                continue
            words = [word for word, _ in statement]
            first = statement[0][1] if statement else position
            statement = []
            if not words or words[0] in DECLARATIONS:
                continue
            if len(words) >= 4 and words[2] == "(" and words[-1] == ")" \
                    and IDENTIFIER.match(words[0]) and IDENTIFIER.match(words[1]):
                cells.append(plain(words[0]))
                continue
            raise CheckError(f"{where(first)}: unparsed statement '{' '.join(words[:6])} ...'")
        modules[name] = cells
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def masters_of_netlist(path):
    modules = parse_netlist(path)
    used = {master for masters in modules.values() for master in masters if master in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top modules ({', '.join(tops[:4])}), not one")

    # Expand the hierarchy from the top
    memo = {}

    def leaves(module, trail):
        if module in trail:
            raise CheckError(f"{path}: module {module} instantiates itself")
        if module not in memo:
            counts = collections.Counter()
            for master in modules[module]:
                if master in modules:
                    counts.update(leaves(master, trail | {module}))
                else:
                    counts[master] += 1
            memo[module] = counts
        return memo[module]

    return tops[0], leaves(tops[0], frozenset()), {}


def masters_of_database(path, spoil=None):
    try:
        import odb
    except ImportError:
        raise CheckError(f"{path} is a database, which needs 'openroad -python'")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no block")
    block = chip.getBlock()

    def physical(master):
        return master.isFiller() or master.getType() in PHYSICAL_TYPES or bool(PHYSICAL.match(master.getName()))

    # Swap RVT and LVT cells for their SLVT twins in memory, for a bad input
    if spoil is not None:
        logic = [inst for inst in block.getInsts() if KIT_CELL.match(inst.getMaster().getName())
                 and not physical(inst.getMaster())]
        slvt = sum(1 for inst in logic if KIT_CELL.match(inst.getMaster().getName()).group(2) == "SL")
        needed = max(0, int(len(logic) * spoil / 100.0) - slvt)
        swapped = 0
        for inst in logic:
            if swapped == needed:
                break
            match = KIT_CELL.match(inst.getMaster().getName())
            twin = database.findMaster(f"{match.group(1)}_ASAP7_75t_SL")
            if match.group(2) in ("R", "L") and twin is not None and inst.swapMaster(twin):
                swapped += 1
        if swapped < needed:
            raise CheckError(f"{path}: only {swapped} of {needed} cells have an SLVT twin")
        log(f"swapped {swapped} RVT and LVT cells for their SLVT twins in memory")

    masters = collections.Counter()
    kinds = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        masters[master.getName()] += 1
        kinds[master.getName()] = "physical" if physical(master) else "block" if master.isBlock() else "cell"
    return block.getName(), masters, kinds


def count(path, limit, spoil=None):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    log(f"reading {path}")
    if path.suffix == ".odb":
        level, masters, kinds = masters_of_database(path, spoil)
    else:
        level, masters, kinds = masters_of_netlist(path)

    # Sort cells by flavour
    flavours = collections.Counter({name: 0 for name in FLAVOURS.values()})
    physical = collections.Counter()
    others = collections.Counter()
    for master, number in masters.items():
        match = KIT_CELL.match(master)
        if match and (PHYSICAL.match(master) or kinds.get(master) == "physical"):
            physical[FLAVOURS[match.group(2)]] += number
        elif match:
            flavours[FLAVOURS[match.group(2)]] += number
        else:
            others[master] += number
    total = sum(flavours.values())
    if not total:
        raise CheckError(f"{path} holds no ASAP7 standard cell")

    # Report and judge
    share = 100.0 * flavours["SLVT"] / total
    listed = ", ".join(f"{name} {number} ({100.0 * number / total:.1f}%)" for name, number in flavours.items()
                       if number or name != "SRAM")
    log(f"{level}: {total} logic cells: {listed}")
    every = total + sum(physical.values())
    log(f"{level}: not counted, {sum(physical.values())} tap, fill and decap cells "
        f"({', '.join(f'{name} {number}' for name, number in physical.items()) or 'none'}); "
        f"with them the share would be {100.0 * (flavours['SLVT'] + physical['SLVT']) / every:.1f}%")
    log(f"{level}: not counted, other instances: "
        f"{', '.join(f'{master} {number}' for master, number in sorted(others.items())) or 'none'}")
    verdict = "PASS" if share <= limit else "FAIL"
    log(f"{verdict} {level}: SLVT share {share:.2f}% of {total} logic cells, limit {limit:g}%")
    return verdict == "PASS"


def check_all(paths, limit, spoil=None):
    failed = 0
    for path in paths:
        try:
            if not count(path, limit, spoil):
                failed += 1
        except (CheckError, OSError, UnicodeError) as error:
            log(f"FAIL {error}")
            failed += 1
    return failed


# Bad copies of a netlist
def heavy_copy(source, target, limit):
    text = source.read_text()
    cells = [match for match in re.finditer(r"^(\s*)(\w+)_ASAP7_75t_(R|L)(\s+\S+\s*\()", text, re.M)
             if not PHYSICAL.match(match.group(2))]
    slvt = len(re.findall(r"^\s*(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_SL\s+\S+\s*\(", text, re.M))
    total = slvt + len(cells)
    needed = max(0, int(total * (limit + 2.0) / 100.0) - slvt)
    if needed > len(cells):
        raise CheckError(f"{source} has too few RVT and LVT cells to make a bad copy")
    pieces = []
    last = 0
    for match in cells[:needed]:
        pieces.append(text[last:match.start()])
        pieces.append(f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}")
        last = match.end()
    pieces.append(text[last:])
    target.write_text("".join(pieces))
    return f"{needed} RVT and LVT cells swapped for their SLVT twins"


def truncated_copy(source, target):
    text = source.read_text()
    cut = text.find("(", len(text) // 2)
    target.write_text(text[:cut + 1] + ";\nendmodule\n")
    return "cut in the middle of an instance"


def bad_inputs(source, work, limit):
    if not source.is_file():
        raise CheckError(f"missing {source}")
    work.mkdir(parents=True, exist_ok=True)
    absent = ("absent", work / f"absent{source.suffix}", None, "no such file", "missing")
    if source.suffix == ".odb":
        return [("heavy", source, limit + 2.0, "the database with SLVT cells swapped in", "SLVT share"), absent]
    heavy = work / f"{source.stem}_slvt_heavy.v"
    truncated = work / f"{source.stem}_truncated.v"
    return [("heavy", heavy, None, heavy_copy(source, heavy, limit), "SLVT share"),
            ("truncated", truncated, None, truncated_copy(source, truncated), "unparsed"), absent]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells at each level")
    parser.add_argument("inputs", nargs="+", type=pathlib.Path,
                        help="final netlist (.v) of each level, or its .odb under 'openroad -python'")
    parser.add_argument("--max-percent", type=float, default=28.0)
    parser.add_argument("--bad", action="store_true", help="check bad copies of the first input instead")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/slvt_share"))
    args = parser.parse_args()

    if not args.bad:
        failed = check_all(args.inputs, args.max_percent)
        if failed:
            log(f"FAIL {failed} of {len(args.inputs)} levels")
            return 1
        log(f"PASS {len(args.inputs)} levels")
        return 0

    # Each bad copy must fail for its own reason
    try:
        cases = bad_inputs(args.inputs[0], args.work, args.max_percent)
    except (CheckError, OSError) as error:
        log(f"FAIL {error}")
        return 1
    missed = 0
    for name, path, spoil, description, reason in cases:
        log(f"bad input {name}: {description}, {path}")
        first = len(printed)
        failed = check_all([path], args.max_percent, spoil)
        if failed and any(line.startswith("FAIL") and reason in line for line in printed[first:]):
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
