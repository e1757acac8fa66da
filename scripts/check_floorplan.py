# Floorplan and scan rules check

import argparse
import os
import re
import sys

import odb

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"

# Targets of the floorplan
SLICE = {
    "size": (135.192, 110.0),
    "utilization": (0.53, 0.65),
    "macro": "fakeram_256x64",
    "macros": 4,
    "halo": 1.0,
    "pin_channel": 8.0,
    "chains": 4,
    "max_layer": "M6",
    "supply_pin_layer": "M6",
}
TOP = {
    "size": (783.624, 121.5),
    "utilization": (0.53, 0.65),
    "macro": "fakeram7_64x256",
    "macros": 8,
    "halo": 1.0,
    "pin_channel": 14.0,
    "chains": 4,
    "max_layer": "M7",
    "center": (284.46, 499.16),
    "spine": 10.8,
    "channel": 10.0,
    "slices": {"u_slice2": "R0", "u_slice0": "R0", "u_slice1": "MY", "u_slice3": "MY"},
}

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.odb:
        print(f"check_floorplan: reading {arguments.odb}", flush=True)
        odb.read_db(db, arguments.odb)
    else:
        lefs = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"]
        for vt in ("L", "R", "SL"):
            lefs.append(f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
        lefs += [f"{PLATFORM}/lef/fakeram_256x64.lef", f"{PLATFORM}/lef/fakeram7_64x256.lef"]
        lefs += arguments.lef
        for lef in lefs:
            odb.read_lef(db, lef)
        print(f"check_floorplan: reading {arguments.def_file}", flush=True)
        odb.read_def(db.getTech(), arguments.def_file)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDefUnits()


def box(block, shape):
    return (microns(block, shape.xMin()), microns(block, shape.yMin()),
            microns(block, shape.xMax()), microns(block, shape.yMax()))


def pin_box(block, bterm):
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            return box(block, shape), shape.getTechLayer().getName()
    return None, None


def pin_side(block, rect, width, height):
    x1, y1, x2, y2 = rect
    margin = 0.5
    if x1 < margin:
        return "west"
    if x2 > width - margin:
        return "east"
    if y1 < margin:
        return "south"
    if y2 > height - margin:
        return "north"
    return "inside"


def check_pins_inside(block, width, height):
    outside = []
    for bterm in block.getBTerms():
        rect, _ = pin_box(block, bterm)
        if rect is None:
            continue
        x1, y1, x2, y2 = rect
        if x1 < -0.0005 or y1 < -0.0005 or x2 > width + 0.0005 or y2 > height + 0.0005:
            outside.append(bterm.getName())
    check("pins inside die", not outside, f"{len(outside)} pin shapes cross the die edge" + (f", first {outside[0]}" if outside else ""))


def check_outline(block, target, settings):
    die = box(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    expected = target["size"]
    close = abs(width - expected[0]) <= 0.05 * expected[0] and abs(height - expected[1]) <= 0.05 * expected[1]
    check("outline", close, f"{width:.2f} x {height:.2f} um, plan {expected[0]} x {expected[1]}")
    return width, height


def check_layers(block, target, settings):
    layer = settings.get("MAX_ROUTING_LAYER", "")
    check("routing layers", layer == target["max_layer"],
          f"MAX_ROUTING_LAYER {layer}, plan {target['max_layer']}")
    order = {f"M{n}": n for n in range(1, 10)}
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        _, name = pin_box(block, bterm)
        if name and order.get(name, 0) > order[target["max_layer"]]:
            high.append(bterm.getName())
    check("signal pin layers", not high, f"{len(high)} signal pins above {target['max_layer']}")
    signal_power_layers = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.getTechLayer() and order.get(wire.getTechLayer().getName(), 0) >= 8:
                    signal_power_layers.append(net.getName())
    check("M8 and M9 power only", not signal_power_layers, f"{len(signal_power_layers)} signal shapes on M8 or M9")
    if "supply_pin_layer" in target:
        layers = set()
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for shape in pin.getBoxes():
                        layers.add(shape.getTechLayer().getName())
        check("supply pin layer", layers == {target["supply_pin_layer"]}, f"supply pins on {sorted(layers)}")


def macros_of(block, master):
    return [i for i in block.getInsts() if i.getMaster().getName() == master]


def check_macros(block, target, width, height):
    macros = macros_of(block, target["macro"])
    check("macro count", len(macros) == target["macros"], f"{len(macros)} {target['macro']}, plan {target['macros']}")
    obstacles = [box(block, i.getBBox()) for i in block.getInsts() if i.getMaster().isBlock()]
    for inst in macros:
        orient = inst.getOrient()
        rect = box(block, inst.getBBox())
        check(f"orientation {inst.getName()}", orient in ("R0", "MY"), f"{orient}, allowed R0 or MY")
        # Pins lie on the master's left edge, which MY turns to the right.
        if orient == "MY":
            face, room = rect[2], width - rect[2]
            for other in obstacles:
                if other != rect and other[1] < rect[3] and other[3] > rect[1] and other[0] >= rect[2] - 0.01:
                    room = min(room, other[0] - face)
        else:
            face, room = rect[0], rect[0]
            for other in obstacles:
                if other != rect and other[1] < rect[3] and other[3] > rect[1] and other[2] <= rect[0] + 0.01:
                    room = min(room, face - other[2])
        check(f"pin channel {inst.getName()}", room >= target["pin_channel"] - 0.01,
              f"{room:.2f} um of logic channel in front of its pins, plan {target['pin_channel']}")
        check_pin_tracks(block, inst)
    return macros


def check_pin_tracks(block, inst):
    # A macro between two M4 tracks leaves its M4 pin stubs without access.
    layer = block.getDataBase().getTech().findLayer("M4")
    grid = block.findTrackGrid(layer)
    tracks = set(grid.getGridY()) if grid else set()
    off = 0
    total = 0
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() != "SIGNAL":
            continue
        if not any(shape.getTechLayer() == layer for mpin in mterm.getMPins() for shape in mpin.getGeometry()):
            continue
        pin = iterm.getBBox()
        total += 1
        if (pin.yMin() + pin.yMax()) // 2 not in tracks:
            off += 1
    check(f"pin tracks {inst.getName()}", total > 0 and off == 0, f"{off} of {total} M4 pins off the M4 tracks")


def check_legal(block, width, height):
    grid = block.getTech().getManufacturingGrid() or 1
    blocks = [(i.getName(), box(block, i.getBBox()), i) for i in block.getInsts() if i.getMaster().isBlock()]
    faults = []
    for name, rect, inst in blocks:
        x, y = inst.getLocation()
        if rect[0] < -0.001 or rect[1] < -0.001 or rect[2] > width + 0.001 or rect[3] > height + 0.001:
            faults.append(f"{name} outside the die")
        if x % grid or y % grid:
            faults.append(f"{name} off the manufacturing grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} not fixed ({inst.getPlacementStatus()})")
    for first in range(len(blocks)):
        for second in range(first + 1, len(blocks)):
            a, b = blocks[first][1], blocks[second][1]
            if a[0] < b[2] - 0.001 and b[0] < a[2] - 0.001 and a[1] < b[3] - 0.001 and b[1] < a[3] - 0.001:
                faults.append(f"{blocks[first][0]} overlaps {blocks[second][0]}")
    check("macro legality", not faults, f"{len(blocks)} macros, {len(faults)} faults" + (f", first {faults[0]}" if faults else ""))


def check_supplies(block):
    open_pins = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                open_pins += 1
    check("supply connections", open_pins == 0, f"{open_pins} supply pins without their supply net")


def check_keepouts(block, target, legal):
    halo = target["halo"] - 0.05
    blocks = [box(block, i.getBBox()) for i in block.getInsts() if i.getMaster().isBlock()]

    # A global placement is not yet on rows, so there the rows are judged:
    # legalization can put a cell only on a row.
    if not legal:
        reaching = 0
        for row in block.getRows():
            x1, y1, x2, y2 = box(block, row.getBBox())
            for bx1, by1, bx2, by2 in blocks:
                if x1 < bx2 + halo and x2 > bx1 - halo and y1 < by2 + halo and y2 > by1 - halo:
                    reaching += 1
                    break
        check("keep-outs", reaching == 0, f"{reaching} rows reach into the {target['halo']} um ring around a macro")
        return

    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x1, y1, x2, y2 = box(block, inst.getBBox())
        for bx1, by1, bx2, by2 in blocks:
            if x1 < bx2 + halo and x2 > bx1 - halo and y1 < by2 + halo and y2 > by1 - halo:
                intruders += 1
                break
    check("keep-outs", intruders == 0, f"{intruders} cells within {target['halo']} um of a macro")


def check_utilization(block, target, regions=None, name="utilization", skip=()):
    if regions is None:
        regions = [box(block, block.getCoreArea())]
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in regions)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not inst.isPlaced() or master in skip:
            continue
        # Fill and decap cells of a routed database are not utilization
        if master.startswith(("FILLER", "DECAP")):
            continue
        x1, y1, x2, y2 = box(block, inst.getBBox())
        for rx1, ry1, rx2, ry2 in regions:
            overlap_x = max(0.0, min(x2, rx2) - max(x1, rx1))
            overlap_y = max(0.0, min(y2, ry2) - max(y1, ry1))
            used += overlap_x * overlap_y
    plan, ceiling = target["utilization"]
    value = used / area if area else 0.0
    check(name, value <= ceiling, f"{100 * value:.1f}% of {area:.0f} um2, plan {100 * plan:.0f}%, ceiling {100 * ceiling:.0f}%")
    return value


def slice_pins(block, width, height):
    own = ("in_valid", "in_data", "in_vlast", "in_plast", "in_credit", "cmd_", "stat_", "out_", "cfg_")
    sides = {}
    heights = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rect, _ = pin_box(block, bterm)
        name = bterm.getName()
        if rect is None:
            check(f"pin {name}", False, "not placed")
            continue
        sides[name] = pin_side(block, rect, width, height)
        heights[name] = (rect[1] + rect[3]) / 2
    wrong = []
    for name, side in sides.items():
        if name.startswith("ft_far_"):
            expected = "west"
        elif name.startswith("ft_near_") or name.startswith(own):
            expected = "east"
        else:
            expected = "south"
        if side != expected:
            wrong.append(f"{name} on {side}")
    check("pin sides", not wrong, f"{len(wrong)} pins off their side" + (f", first {wrong[0]}" if wrong else ""))
    unmatched = []
    for name in sides:
        if not name.startswith("ft_far_"):
            continue
        partner = "in_credit" if name == "ft_far_credit" else name[len("ft_far_"):]
        if partner not in heights or abs(heights[partner] - heights[name]) > 0.001:
            unmatched.append(name)
    check("feedthrough heights", not unmatched, f"{len(unmatched)} far-edge pins off their partner's height")


def top_pins(block, width, height, target):
    west, east = target["center"]
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rect, _ = pin_box(block, bterm)
        name = bterm.getName()
        if rect is None:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(block, rect, width, height)
        x = (rect[0] + rect[2]) / 2
        if name.startswith("attr_") or name in ("clk", "rst_n"):
            good = side == "north" and west <= x <= east
        elif name.startswith("axi_"):
            good = side == "south" and west <= x <= east
        elif name.startswith("ahb_") or name in ("hclk", "hresetn"):
            good = side == "south" and x < west
        elif name.startswith("scan_"):
            good = side == "south" and x > east
        else:
            good = False
        if not good:
            wrong.append(f"{name} on {side} at x {x:.1f}")
    check("pin sides", not wrong, f"{len(wrong)} pins off their place" + (f", first {wrong[0]}" if wrong else ""))


def check_slices(block, target, height):
    slices = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == "xfb_slice"}
    for name, orient in target["slices"].items():
        inst = slices.get(name)
        if inst is None:
            check(f"slice {name}", False, "missing")
            continue
        rect = box(block, inst.getBBox())
        check(f"slice {name}", inst.getOrient() == orient and abs(rect[1] - target["spine"]) < 0.01,
              f"{inst.getOrient()} at ({rect[0]:.1f}, {rect[1]:.1f}), plan {orient} on the {target['spine']} um spine")
    ordered = sorted((box(block, i.getBBox()) for i in slices.values()), key=lambda r: r[0])
    west, east = target["center"]
    edges = [r[0] for r in ordered] + [west, east]
    rights = [r[2] for r in ordered]
    gaps = []
    for right in rights:
        following = [e for e in edges if e >= right - 0.01]
        if following:
            gaps.append(min(following) - right)
    check("channels", all(g <= target["channel"] for g in gaps), "gaps " + ", ".join(f"{g:.1f}" for g in gaps) + " um")


def edge_crossings(block, target, height):
    west, east = target["center"]
    counts = {"west": 0, "east": 0, "north": 0, "south": 0}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        inside, left, right = False, False, False
        for iterm in net.getITerms():
            ok, x, y = iterm.getAvgXY()
            if not ok:
                x, y = iterm.getInst().getLocation()
            x = microns(block, x)
            if x < west:
                left = True
            elif x > east:
                right = True
            else:
                inside = True
        for bterm in net.getBTerms():
            rect, _ = pin_box(block, bterm)
            if rect is None:
                continue
            x = (rect[0] + rect[2]) / 2
            if rect[3] > height - 0.5 and west <= x <= east:
                counts["north"] += 1
            elif rect[1] < 0.5 and west <= x <= east:
                counts["south"] += 1
            if x < west:
                left = True
            elif x > east:
                right = True
            else:
                inside = True
        if left and (inside or right):
            counts["west"] += 1
        if right and (inside or left):
            counts["east"] += 1
    print("check_floorplan: wires across the center's edges: " +
          ", ".join(f"{side} {count}" for side, count in counts.items()), flush=True)


def clock_root(inst):
    """Clock port behind a flop, through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(50):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return ""
        source = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        if source is None:
            return ""
        net = source.getNet()
    return ""


def follow(net, depth=0):
    """Scan flops whose SI the net reaches, and ports, through buffers and inverters."""
    sinks, ports = [], [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
            sinks.append(inst)
        elif re.match(r"(BUF|INV|HB)", master) and iterm.isInputSignal() and depth < 20:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    more_sinks, more_ports = follow(output.getNet(), depth + 1)
                    sinks += more_sinks
                    ports += more_ports
    return sinks, ports


def trace_chains(block, target, settings):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDF")]
    plain = [i for i in block.getInsts() if re.match(r"DFF[HL]QN", i.getMaster().getName())]
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    stray = [i.getName() for i in plain
             if not any(re.fullmatch(p.replace("*", ".*").replace("?", "."), i.getName()) for p in excluded)]
    check("scan flops", not stray, f"{len(flops)} scan flops, {len(plain)} plain flops, {len(stray)} not excluded")
    chains = [c.split(":") for c in settings.get("SCAN_CHAINS", "").split()]
    check("chain count", len(chains) == target["chains"], f"{len(chains)} chains set, plan {target['chains']}")
    seen = set()
    for clock, index in chains:
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length = 0
        closed = False
        clocks = set()
        while net is not None:
            sinks, ports = follow(net)
            if f"scan_out[{index}]" in ports:
                closed = True
            nxt = sinks[0] if sinks else None
            if nxt is None or nxt.getName() in seen:
                break
            seen.add(nxt.getName())
            clocks.add(clock_root(nxt))
            length += 1
            net = nxt.findITerm("QN").getNet()
        check(f"chain {index}", closed and length > 0 and clocks == {clock},
              f"{length} flops on {', '.join(sorted(clocks)) or 'no clock'}, plan {clock}, "
              f"{'reaches' if closed else 'does not reach'} scan_out[{index}]")
    check("chain coverage", len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("xfb_slice", "xfb"))
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", required=True)
    parser.add_argument("--no-chains", action="store_true")
    parser.add_argument("--global-placement", action="store_true")
    arguments = parser.parse_args()

    target = SLICE if arguments.level == "xfb_slice" else TOP
    settings = read_config(arguments.config)
    print(f"check_floorplan: {arguments.level} against {arguments.config}", flush=True)
    block = load(arguments)

    width, height = check_outline(block, target, settings)
    check_layers(block, target, settings)
    check_macros(block, target, width, height)
    check_legal(block, width, height)
    check_supplies(block)
    check_keepouts(block, target, not arguments.global_placement)
    if target is SLICE:
        check_utilization(block, target)
        check_pins_inside(block, width, height)
        slice_pins(block, width, height)
    else:
        check_pins_inside(block, width, height)
        top_pins(block, width, height, target)
        check_slices(block, target, height)
        west, east = target["center"]
        spine = target["spine"]
        center = (west, 0.0, east, height)
        spine_west = (0.0, 0.0, west, spine)
        spine_east = (east, 0.0, width, spine)
        check_utilization(block, target, [center, spine_west, spine_east], "own region utilization")
        check_utilization(block, {"utilization": (0.62, 0.75)}, [center], "center utilization")
        check_utilization(block, {"utilization": (0.53, 0.75)}, [spine_west, spine_east], "spine utilization")
        edge_crossings(block, target, height)
    if not arguments.no_chains:
        trace_chains(block, target, settings)

    failed = results.count(False)
    print(f"check_floorplan: {results.count(True)} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


main()
