# IR drop maps of a sign-off run

import argparse
import re
import sys
from datetime import datetime
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay
import numpy
import odb

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LEVELS = {"slice": "xfb_slice", "top": "xfb"}

# Ramp from no drop (dark blue) to full scale (dark red)
RAMP = numpy.array([[48, 18, 59], [65, 105, 225], [31, 190, 220], [60, 230, 120],
                    [200, 230, 40], [250, 150, 30], [200, 40, 20], [122, 4, 3]], dtype=float)
STEPS = 32
EMPTY = 0xdcdcdc
TITLE_PX = 96
LEGEND_PX = 66
BAR_PX = 400
MARGIN_PX = 24


class CheckError(Exception):
    pass


def log(message):
    print(f"ir_map: {message}", flush=True)


def read_voltages(path):
    if not path.is_file():
        raise CheckError(f"missing voltage file {path}")
    points = []
    with open(path, newline="") as stream:
        header = stream.readline().rstrip("\r\n").split(",")
        if [word.strip() for word in header] != HEADER:
            raise CheckError(f"{path}:1: unparsed header {','.join(header)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\r\n").rsplit(",", 5)
            try:
                if len(fields) != 6:
                    raise ValueError
                points.append((fields[0], float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    if not points:
        raise CheckError(f"{path} holds no voltage")
    log(f"read {len(points)} pins from {path}")
    return points


def run_supply(folder, net):
    logs = sorted(folder.glob("ir/*.log")) + sorted(folder.glob("ir/**/*.log"))
    for path in logs:
        text = path.read_text(errors="replace")
        for block in re.finditer(r"Net\s*:\s*(\S+)\s*\n(?:.*\n){0,3}?\s*Supply voltage\s*:\s*([-\d.eE+]+)\s*V", text):
            if block[1] == net:
                return float(block[2])
    raise CheckError(f"no supply voltage of {net} in the logs under {folder / 'ir'}")


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    red, green, blue = RAMP[low] + (RAMP[low + 1] - RAMP[low]) * (position - low)
    return (int(red) << 16) | (int(green) << 8) | int(blue)


def heat(points, macros, die, bin_um, ground, supply):
    """Worst drop in each bin, NaN where no pin lies."""
    columns = int(numpy.ceil((die[2] - die[0]) / bin_um))
    rows = int(numpy.ceil((die[3] - die[1]) / bin_um))
    worst = {}
    where = {}
    for name, x, y, volts in points:
        drop = volts if ground else supply - volts
        if name not in worst or drop > worst[name]:
            worst[name] = drop
            where[name] = (x, y)
    grid = numpy.full((rows, columns), -numpy.inf)
    names = [name for name in worst if name not in macros]
    x = numpy.array([where[name][0] for name in names])
    y = numpy.array([where[name][1] for name in names])
    column = numpy.clip(((x - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((y - die[1]) / bin_um).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), numpy.array([worst[name] for name in names]))
    grid[numpy.isinf(grid)] = numpy.nan

    # Fill each macro with the drop at its own pins
    for name, (left, bottom, right, top, _) in macros.items():
        if name in worst:
            grid[int((bottom - die[1]) / bin_um):int(numpy.ceil((top - die[1]) / bin_um)),
                 int((left - die[0]) / bin_um):int(numpy.ceil((right - die[0]) / bin_um))] = worst[name]
    return grid, worst, where


def spread(grid, passes):
    # Close the gaps between pins with the worst neighbour, a few bins at most
    for _ in range(passes):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:padded.shape[0] - 1 + dy, 1 + dx:padded.shape[1] - 1 + dx]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        known = ~numpy.all(numpy.isnan(around), axis=0)
        best = numpy.full(grid.shape, numpy.nan)
        best[known] = numpy.nanmax(around[:, known], axis=0)
        grid = numpy.where(numpy.isnan(grid), best, grid)
    return grid


class Picture:
    """Boxes, outlines and text drawn by KLayout, one picture unit a pixel."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.layout = kdb.Layout()
        self.layout.dbu = 0.01
        self.cell = self.layout.create_cell("map")
        self.styles = {}

    def layer(self, rank, fill=None, frame=None, width=1):
        key = (rank, fill, frame, width)
        if key not in self.styles:
            self.styles[key] = self.layout.layer(len(self.styles) + 1, 0)
        return self.styles[key]

    def box(self, left, bottom, right, top, fill, rank=0):
        self.cell.shapes(self.layer(rank, fill)).insert(kdb.DBox(left, bottom, right, top))

    def outline(self, left, bottom, right, top, frame, width=1):
        self.cell.shapes(self.layer(1, None, frame, width)).insert(kdb.DBox(left, bottom, right, top))

    def text(self, x, y, words, align="left", backed=False):
        label = kdb.DText(words, kdb.DTrans(kdb.DVector(x, y)))
        label.halign = {"left": 0, "center": 1, "right": 2}[align]
        label.valign = 1
        self.cell.shapes(self.layer(3, None, 0xffffff)).insert(label)
        if backed:
            half = 7.5 * len(words) + 6
            self.box(x - half, y - 15, x + half, y + 15, 0xffffff, 2)

    def save(self, path):
        # Text takes the one text colour, and its origin mark the white frame, so the mark stays unseen
        view = klay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                           ("text-font", "0"), ("text-lazy-rendering", "false"), ("text-color", "#000000")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()

        # Later layers are drawn over earlier ones
        for (rank, fill, frame, width), index in sorted(self.styles.items(), key=lambda item: item[0][0]):
            properties = klay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.fill_color = fill if fill is not None else 0xffffff
            properties.frame_color = frame if frame is not None else fill
            properties.dither_pattern = 0 if fill is not None else 1
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        box = kdb.DBox(0, 0, self.width, self.height)
        view.save_image_with_options(str(path), self.width, self.height, 0, 1, 0.5, box, False)


def ticks(full_mv):
    for step in (0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 25.0, 50.0):
        if full_mv / step <= 8:
            return step
    return full_mv / 8


def draw(block, net, ground, points, supply, args, folder, source, path):
    units = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin() / units, area.yMin() / units, area.xMax() / units, area.yMax() / units)
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros[inst.getName()] = (box.xMin() / units, box.yMin() / units, box.xMax() / units,
                                      box.yMax() / units, inst.getMaster().getName())
    names = {inst.getName() for inst in block.getInsts()}
    strangers = sorted({name for name, *_ in points} - names)
    if strangers:
        raise CheckError(f"{source} names {len(strangers)} instances that {block.getName()} lacks, "
                         f"e.g. {strangers[0]}, so it is of another layout")
    grid, worst, where = heat(points, macros, die, args.bin_um, ground, supply)
    grid = spread(grid, args.spread)
    worst_name = max(worst, key=worst.get)
    worst_mv = worst[worst_name] * 1e3
    nominal = args.nominal_v
    word = "rise" if ground else "drop"

    # Scale and canvas
    share_mv = args.share_pct * nominal * 10
    step_mv = ticks(worst_mv * 1.02)
    full_mv = args.scale_mv or float(numpy.ceil(worst_mv * 1.02 / step_mv) * step_mv)
    step_mv = ticks(full_mv)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = args.map_px / die_width
    map_height = die_height * scale
    panel = max(map_height, 300)
    width = MARGIN_PX + args.map_px + BAR_PX
    height = int(TITLE_PX + panel + LEGEND_PX)
    picture = Picture(width, height)
    left = MARGIN_PX
    bottom = LEGEND_PX + (panel - map_height) / 2

    def at(x, y):
        return left + (x - die[0]) * scale, bottom + (y - die[1]) * scale

    # Paint the bins, one region a colour step
    step = args.bin_um * scale
    levels = numpy.where(numpy.isnan(grid), -1,
                         numpy.clip((numpy.nan_to_num(grid) * 1e3 / full_mv * STEPS).astype(int), 0, STEPS - 1))
    regions = {}
    for row in range(levels.shape[0]):
        line = levels[row]
        start = 0
        for column in range(1, len(line) + 1):
            if column == len(line) or line[column] != line[start]:
                x0 = left + start * step
                x1 = min(left + column * step, left + args.map_px)
                y0 = bottom + row * step
                y1 = min(bottom + (row + 1) * step, bottom + map_height)
                regions.setdefault(int(line[start]), kdb.Region()).insert(
                    kdb.Box(int(x0 * 100), int(y0 * 100), int(x1 * 100), int(y1 * 100)))
                start = column
    for level, region in sorted(regions.items()):
        fill = EMPTY if level < 0 else colour((level + 0.5) / STEPS)
        picture.cell.shapes(picture.layer(0, fill)).insert(region.merged())

    # Draw the die, the macros and the worst pin
    picture.outline(left, bottom, left + args.map_px, bottom + map_height, 0x000000, 2)
    for name, (x0, y0, x1, y1, master) in sorted(macros.items()):
        (a, b), (c, d) = at(x0, y0), at(x1, y1)
        hardened = master == args.block_master
        picture.outline(a, b, c, d, 0x000000 if hardened else 0x404040, 3 if hardened else 1)
        if hardened and name in worst:
            picture.text((a + c) / 2, (b + d) / 2 + 16, name, "center", True)
            picture.text((a + c) / 2, (b + d) / 2 - 16, f"{worst[name] * 1e3:.2f} mV at its pins", "center", True)
    x, y = at(*where[worst_name])
    picture.outline(x - 9, y - 9, x + 9, y + 9, 0xff00ff, 3)

    # Title and legend
    run = f"sign-off run {folder}, files of {datetime.fromtimestamp(source.stat().st_mtime):%Y-%m-%d %H:%M}"
    picture.text(MARGIN_PX, height - 20,
                 f"{block.getName()}: static IR {word} on {net}, at the power-virus workload's power")
    picture.text(MARGIN_PX, height - 46, run if ground else f"{run}, {net} fed at {supply:.3f} V")
    picture.text(MARGIN_PX, height - 72,
                 f"Worst {worst_mv:.2f} mV ({worst_mv / nominal / 10:.3f}% of {nominal:g} V) at {worst_name}, "
                 f"x {where[worst_name][0]:.1f} um, y {where[worst_name][1]:.1f} um (magenta)")
    blocks = "Heavy boxes: hardened blocks. " if any(
        master == args.block_master for *_, master in macros.values()) else ""
    picture.text(MARGIN_PX, 16, f"{blocks}Thin boxes: SRAMs, filled with the drop at their pins. "
                                f"Grey: no pin within {args.spread * args.bin_um:g} um.")

    # Colour bar in mV and percent of the nominal supply
    bar_left = MARGIN_PX + args.map_px + 90
    bar_bottom = LEGEND_PX + 10
    bar_top = LEGEND_PX + panel - 30
    span = bar_top - bar_bottom
    for level in range(STEPS):
        picture.box(bar_left, bar_bottom + span * level / STEPS, bar_left + 24,
                    bar_bottom + span * (level + 1) / STEPS, colour((level + 0.5) / STEPS))
    picture.outline(bar_left, bar_bottom, bar_left + 24, bar_top, 0x000000)
    picture.text(bar_left - 10, bar_top + 28, "mV", "right")
    picture.text(bar_left + 34, bar_top + 28, f"% of {nominal:g} V")
    count = int(round(full_mv / step_mv))
    for tick in range(count + 1):
        value = step_mv * tick
        row = bar_bottom + span * value / full_mv
        picture.box(bar_left - 6, row - 0.5, bar_left, row + 0.5, 0x000000)
        picture.text(bar_left - 10, row, f"{value:g}", "right")
        picture.text(bar_left + 34, row, f"{value / nominal / 10:.2f}")
    if share_mv <= full_mv:
        row = bar_bottom + span * share_mv / full_mv
        picture.box(bar_left - 6, row - 1, bar_left + 30, row + 1, 0xff00ff)
        picture.text(bar_left + 110, row, f"{args.share_pct:g}% share")
    else:
        picture.text(MARGIN_PX, 42, f"The level's {args.share_pct:g}% share ({share_mv:.2f} mV) lies above the scale.")
    picture.save(path)
    log(f"{block.getName()}: {net} {word} worst {worst_mv:.3f} mV ({worst_mv / nominal / 10:.3f}% of {nominal:g} V) "
        f"at {worst_name} ({where[worst_name][0]:.2f}, {where[worst_name][1]:.2f}); "
        f"wrote {path} ({width} x {height} px, full scale {full_mv:g} mV)")


def main():
    parser = argparse.ArgumentParser(description="IR drop maps of the power-virus run, a level and rail a picture")
    parser.add_argument("--levels", nargs="+", default=["slice", "top"], choices=sorted(LEVELS))
    parser.add_argument("--slice", type=Path, default=Path("build/signoff/xfb_slice"), help="sign-off folder")
    parser.add_argument("--top", type=Path, default=Path("build/signoff/xfb"), help="sign-off folder")
    parser.add_argument("--slice-odb", type=Path, help="default: the sign-off folder's layout/final.odb")
    parser.add_argument("--top-odb", type=Path, help="default: the sign-off folder's layout/final.odb")
    parser.add_argument("--output", type=Path, default=Path("build/ir_maps"))
    parser.add_argument("--nominal-v", type=float, default=0.63)
    parser.add_argument("--share-pct", type=float, default=1.2, help="each level's share of the drop, marked on the scale")
    parser.add_argument("--scale-mv", type=float, help="full scale, the same for every map")
    parser.add_argument("--supply-v", type=float, help="the runs' supply, where their logs don't give it")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--spread", type=int, default=2)
    parser.add_argument("--block-master", default="xfb_slice")
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)

    written = 0
    failed = 0
    for level in args.levels:
        folder = getattr(args, level)
        database = getattr(args, f"{level}_odb") or folder / "layout" / "final.odb"
        try:
            if not database.is_file():
                raise CheckError(f"missing database {database}")
            db = odb.dbDatabase.create()
            odb.read_db(db, str(database))
            block = db.getChip().getBlock()
            if block.getName() != LEVELS[level]:
                raise CheckError(f"{database} holds {block.getName()}, not {LEVELS[level]}")
            args.map_px = 1000 if level == "slice" else 2000
            for net in block.getNets():
                kind = net.getSigType()
                if kind not in ("POWER", "GROUND"):
                    continue
                path = folder / "ir" / f"{net.getName()}.voltage.csv"
                points = read_voltages(path)
                ground = kind == "GROUND"
                supply = 0.0 if ground else (args.supply_v or run_supply(folder, net.getName()))
                draw(block, net.getName(), ground, points, supply, args, folder, path,
                     args.output / f"{block.getName()}_{net.getName()}_ir.png")
                written += 1
        except (CheckError, OSError) as error:
            log(f"FAIL {level}: {error}")
            failed += 1
    if failed or not written:
        log(f"FAIL {failed} of {len(args.levels)} levels, {written} maps written")
        return 1
    log(f"wrote {written} maps to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
