#!/usr/bin/python3
# ==============================================================================
# drop_map.py : static IR-drop map of one level and net
# ==============================================================================

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

ROOT = Path(__file__).resolve().parents[2]
CELLS = {"tile": "vxu_tile", "top": "vxu"}
SUPPLY_V = 0.63
TOLERANCE_MV = 0.01
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
DROP = re.compile(r"^\s*([0-9.eE+-]+) %")

# A bin spans whole pairs of rows, so that each bin holds one VDD and one VSS
# rail. The VSS rails lie on bin edges, which the binning rounds up to.
RAIL_PITCH_UM = 0.54

# ------------------------------------------------------------------------------
# Colours and sizes in pixels
# ------------------------------------------------------------------------------
# Viridis at every eighth of the scale
SCALE_COLOURS = [0x440154, 0x472C7A, 0x3B518B, 0x2C718E, 0x21908D, 0x27AD81, 0x5CC863, 0xAADC32, 0xFDE725]
STEPS = 32
OVER_COLOUR = 0xD0103A
MACRO_COLOUR = 0xD8D8D8
FRAME_COLOUR = 0x505050
INK_COLOUR = 0x000000
HALO_COLOUR = 0xFFFFFF

MAP_PIXELS = 670
BIN_PIXELS = 2.5
# The view's own small font, whose glyphs stand 4 to 16 pixels above the origin
CHARACTER_PIXELS = 8
TEXT_CENTRE_PIXELS = 10
TEXT_TOP_PIXELS = 16
LINE_PIXELS = 16
MARGIN_PIXELS = 10
BAR_WIDTH_PIXELS = 16
BAR_HEIGHT_PIXELS = 280
RING_PIXELS = 9

# Empty bins take the nearest pin along their rail, so that wide cells leave no holes
FILL_UM = 2.0


class DropError(Exception):
    pass


class Pin:
    def __init__(self, instance, x, y, drop_mv):
        self.instance = instance
        self.x = x
        self.y = y
        self.drop_mv = drop_mv


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_table(path, net):
    if not path.exists():
        raise DropError(f"{path} is missing")
    pins = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise DropError(f"{path}: header {header} is not {','.join(HEADER)}")
        for number, fields in enumerate(reader, start=2):
            try:
                instance, terminal, _, x, y, volts = fields
                if terminal != net:
                    raise ValueError(f"terminal {terminal}, not {net}")
                x, y, volts = float(x), float(y), float(volts)
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError("value is not finite")
            except ValueError as error:
                raise DropError(f"{path} line {number} does not parse ({error}): {','.join(fields)[:100]}")
            drop_v = SUPPLY_V - volts if net == "VDD" else volts
            pins.append(Pin(instance.replace("\\", ""), x, y, drop_v * 1000))
    if not pins:
        raise DropError(f"{path} holds no pins")
    return pins


def read_limit(cell):
    path = ROOT / "signoff" / f"{cell}.limits.toml"
    with path.open("rb") as handle:
        limits = tomllib.load(handle)
    return float(limits["limits"]["ir_drop_pct"])


def signoff_drop(path, net):
    """Sign-off's worst drop of the net in percent, and its item text."""
    if not path.exists():
        raise DropError(f"{path} is missing")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise DropError(f"{path} has no ir check")
    for item in check.get("items", []):
        if item.get("name") == f"drop/{net}":
            found = DROP.match(item.get("text", ""))
            if item.get("status") == "error" or not found:
                raise DropError(f"{path}: drop/{net} has no figure: {item.get('text', '')}")
            return float(found.group(1)), item["text"]
    raise DropError(f"{path} has no item drop/{net}")


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        block = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, block = words[1], False
            elif macro and words[0] == "CLASS":
                block = words[1].strip(";") == "BLOCK"
            elif macro and block and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return sizes


def read_def(path, macro_sizes):
    """Die box and the placed boxes of block macros, in microns."""
    if not path.exists():
        raise DropError(f"{path} is missing")
    units = None
    die = None
    macros = []
    inside = False
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with path.open() as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.DBox(*(value / units for value in numbers[:4]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and macro_sizes:
                words = line.split()
                if len(words) < 3 or words[0] != "-" or words[2] not in macro_sizes:
                    continue
                found = placement.match(line)
                if found is None:
                    raise DropError(f"{path}: macro {words[1]} has no placement on its line")
                name, master, x, y, orient = found.groups()
                width, height = macro_sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = int(x) / units, int(y) / units
                macros.append((name.replace("\\", ""), db.DBox(left, bottom, left + width, bottom + height)))
    if die is None:
        raise DropError(f"{path} has no DIEAREA")
    return die, macros


# ------------------------------------------------------------------------------
# Colour scale
# ------------------------------------------------------------------------------
def scale_colour(fraction):
    position = fraction * (len(SCALE_COLOURS) - 1)
    index = min(int(position), len(SCALE_COLOURS) - 2)
    weight = position - index
    low, high = SCALE_COLOURS[index], SCALE_COLOURS[index + 1]
    colour = 0
    for shift in (16, 8, 0):
        channel = round(((low >> shift) & 0xFF) * (1 - weight) + ((high >> shift) & 0xFF) * weight)
        colour |= channel << shift
    return colour


def step_of(drop_mv, limit_mv):
    if drop_mv > limit_mv:
        return STEPS
    return min(STEPS - 1, max(0, int(drop_mv / limit_mv * STEPS)))


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
class Canvas:
    def __init__(self, microns_per_pixel):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("drop_map")
        self.pixel = microns_per_pixel
        self.layers = []

    def layer(self, colour, hollow=False, frame_width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, hollow, frame_width))
        return index

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box)

    def text_width(self, text):
        return len(text) * CHARACTER_PIXELS * self.pixel

    def text(self, layer, text, x, y):
        self.cell.shapes(layer).insert(db.DText(text, db.DTrans(db.DVector(x, y))))

    def wrap(self, text, width):
        lines = []
        for word in text.split(" "):
            if lines and self.text_width(f"{lines[-1]} {word}") <= width:
                lines[-1] += f" {word}"
            else:
                lines.append(word)
        return lines

    def ring(self, layer, x, y, outer, inner):
        def disc(radius):
            box = db.Box(round((x - radius) / self.layout.dbu), round((y - radius) / self.layout.dbu),
                         round((x + radius) / self.layout.dbu), round((y + radius) / self.layout.dbu))
            return db.Region(db.Polygon.ellipse(box, 48))
        self.cell.shapes(layer).insert(disc(outer) - disc(inner))

    def save(self, area, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", f"#{INK_COLOUR:06x}")
        view.set_config("text-lazy-rendering", "false")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, colour, hollow, frame_width in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(layer)}@{index + 1}"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if hollow else 0
            properties.width = frame_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        width = round(area.width() / self.pixel)
        height = round(area.height() / self.pixel)
        view.zoom_box(area)
        view.save_image_with_options(str(path), width, height, 0, 1, 0, area, False)
        return width, height


def bin_size(die):
    pixel = max(die.width(), die.height()) / MAP_PIXELS
    return pixel, RAIL_PITCH_UM * max(1, round(BIN_PIXELS * pixel / RAIL_PITCH_UM))


def fill_row(values, reach):
    """Give an empty bin the nearest value along its row, within reach."""
    filled = list(values)
    for column, value in enumerate(values):
        if value is not None:
            continue
        for distance in range(1, reach + 1):
            near = [values[index] for index in (column - distance, column + distance)
                    if 0 <= index < len(values) and values[index] is not None]
            if near:
                filled[column] = near[0]
                break
    return filled


def macro_pin_drop(pins, name):
    drops = [pin.drop_mv for pin in pins if pin.instance == name]
    return f"pin {max(drops):.2f} mV" if drops else "no supply pin"


def draw(die, macros, pins, worst, limit_mv, captions, title, path):
    pixel, bin_um = bin_size(die)
    canvas = Canvas(pixel)
    scale_layers = [canvas.layer(scale_colour(step / (STEPS - 1))) for step in range(STEPS)]
    scale_layers.append(canvas.layer(OVER_COLOUR))
    macro_fill = canvas.layer(MACRO_COLOUR)
    frame = canvas.layer(FRAME_COLOUR, hollow=True)
    halo = canvas.layer(HALO_COLOUR)
    ink = canvas.layer(INK_COLOUR)
    # Text goes on a layer without a frame, which would mark each text origin with a dot
    lettering = canvas.layer(INK_COLOUR, frame_width=0)

    # Worst pin of each bin
    columns = max(1, math.ceil(die.width() / bin_um - 1e-9))
    rows = max(1, math.ceil(die.height() / bin_um - 1e-9))
    bins = [[None] * columns for _ in range(rows)]
    for pin in pins:
        column = min(columns - 1, int((pin.x - die.left) / bin_um + 1e-6))
        row = min(rows - 1, int((pin.y - die.bottom) / bin_um + 1e-6))
        if bins[row][column] is None or pin.drop_mv > bins[row][column]:
            bins[row][column] = pin.drop_mv

    # Macros go below the bins, so that their own supply pins show
    for _, box in macros:
        canvas.box(macro_fill, box)

    # Bins in runs of one colour along x
    reach = math.ceil(FILL_UM / bin_um)
    for row, values in enumerate(bins):
        steps = [None if value is None else step_of(value, limit_mv) for value in fill_row(values, reach)]
        start = 0
        for column in range(1, columns + 1):
            if column < columns and steps[column] == steps[start]:
                continue
            if steps[start] is not None:
                canvas.box(scale_layers[steps[start]], db.DBox(
                    die.left + start * bin_um, die.bottom + row * bin_um,
                    min(die.right, die.left + column * bin_um), min(die.top, die.bottom + (row + 1) * bin_um)))
            start = column

    # Outlines and macro names
    canvas.box(frame, die)
    for name, box in macros:
        canvas.box(frame, box)
        label = f"{name}  {macro_pin_drop(pins, name)}"
        canvas.text(lettering, label, box.center().x - 0.5 * canvas.text_width(label),
                    box.center().y - TEXT_CENTRE_PIXELS * pixel)

    # Worst pin
    canvas.ring(halo, worst.x, worst.y, (RING_PIXELS + 2) * pixel, (RING_PIXELS - 3) * pixel)
    canvas.ring(ink, worst.x, worst.y, RING_PIXELS * pixel, (RING_PIXELS - 2) * pixel)

    # Colour bar with mV and percent labels, the worst drop marked on its left
    bar_left = die.right + (2 * MARGIN_PIXELS + canvas.text_width("worst") / pixel + 8) * pixel
    bar_right = bar_left + BAR_WIDTH_PIXELS * pixel
    over = db.DBox(bar_left, die.top - LINE_PIXELS * pixel, bar_right, die.top)
    bar_top = over.bottom - LINE_PIXELS * pixel
    bar_height = min(bar_top - die.bottom, BAR_HEIGHT_PIXELS * pixel)
    bar_bottom = bar_top - bar_height
    for step in range(STEPS):
        canvas.box(scale_layers[step], db.DBox(bar_left, bar_bottom + bar_height * step / STEPS,
                                               bar_right, bar_bottom + bar_height * (step + 1) / STEPS))
    canvas.box(scale_layers[STEPS], over)
    canvas.box(frame, db.DBox(bar_left, bar_bottom, bar_right, bar_top))
    canvas.box(frame, over)

    label_left = bar_right + 0.8 * MARGIN_PIXELS * pixel
    labels = [("over the share", over.center().y)]
    share_pct = limit_mv / (SUPPLY_V * 10)
    for quarter in range(5):
        y = bar_bottom + bar_height * quarter / 4
        canvas.box(ink, db.DBox(bar_right, y - 0.5 * pixel, bar_right + 4 * pixel, y + 0.5 * pixel))
        labels.append((f"{limit_mv * quarter / 4:.2f} mV  {share_pct * quarter / 4:.2f}%", y))
    for label, y in labels:
        canvas.text(lettering, label, label_left, y - TEXT_CENTRE_PIXELS * pixel)
    label_width = max(canvas.text_width(label) for label, _ in labels)

    worst_y = bar_bottom + bar_height * min(1.0, worst.drop_mv / limit_mv)
    canvas.box(ink, db.DBox(bar_left - 6 * pixel, worst_y - pixel, bar_right, worst_y + pixel))
    canvas.text(lettering, "worst", bar_left - 8 * pixel - canvas.text_width("worst"),
                worst_y - TEXT_CENTRE_PIXELS * pixel)

    # Title above, caption below
    left = die.left - MARGIN_PIXELS * pixel
    right = label_left + label_width + MARGIN_PIXELS * pixel
    width = right - left - 2 * MARGIN_PIXELS * pixel
    y = die.top
    for text in reversed(canvas.wrap(title, width)):
        canvas.text(lettering, text, die.left, y)
        y += LINE_PIXELS * pixel
    top = y - LINE_PIXELS * pixel + (TEXT_TOP_PIXELS + MARGIN_PIXELS) * pixel
    y = die.bottom - (TEXT_TOP_PIXELS + 6 - LINE_PIXELS) * pixel
    for caption in captions:
        for text in canvas.wrap(caption, width):
            y -= LINE_PIXELS * pixel
            canvas.text(lettering, text, die.left, y)
    bottom = y - MARGIN_PIXELS * pixel
    return canvas.save(db.DBox(left, bottom, right, top), path)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of one level and supply net.")
    parser.add_argument("--level", choices=sorted(CELLS), required=True)
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--table", type=Path, required=True, help="sign-off's NET.voltage.csv")
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF, for the outline")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of block macros to outline")
    parser.add_argument("--out", type=Path, required=True, help="PNG to write")
    arguments = parser.parse_args()
    cell = CELLS[arguments.level]
    name = f"drop-map {cell} {arguments.net}"

    try:
        pins = read_table(arguments.table, arguments.net)
        signoff_pct, signoff_text = signoff_drop(arguments.report, arguments.net)
        limit_pct = read_limit(cell)
        die, macros = read_def(arguments.def_file, read_macro_sizes(arguments.lef))
    except (DropError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    outside = [pin for pin in pins if not die.enlarged(0.001, 0.001).contains(db.DPoint(pin.x, pin.y))]
    if outside:
        print(f"FAIL {name}: {len(outside)} pins lie outside the die of {arguments.def_file}, "
              f"such as {outside[0].instance}")
        return 1

    # The first of equal pins is the worst, as in the table's own order
    worst = max(pins, key=lambda pin: pin.drop_mv)
    worst_pct = worst.drop_mv / (SUPPLY_V * 10)
    signoff_mv = signoff_pct * SUPPLY_V * 10
    difference = worst.drop_mv - signoff_mv
    print(f"{cell} {arguments.net}: {len(pins):,} pins, worst drop {worst.drop_mv:.3f} mV ({worst_pct:.4f}%) "
          f"at {worst.instance} ({worst.x:.3f}, {worst.y:.3f})")
    print(f"sign-off: {signoff_text}")
    print(f"sign-off's {signoff_pct} % is {signoff_mv:.4f} mV, the table differs by {difference:+.4f} mV "
          f"(at most {TOLERANCE_MV} mV)")
    if abs(difference) > TOLERANCE_MV:
        print(f"FAIL {name}: worst drop {worst.drop_mv:.4f} mV of the table differs from sign-off's "
              f"{signoff_mv:.4f} mV by more than {TOLERANCE_MV} mV")
        return 1

    limit_mv = limit_pct * SUPPLY_V * 10
    _, bin_um = bin_size(die)
    title = f"{cell} {arguments.net} static IR drop at full load, SS corner, {SUPPLY_V} V supply"
    captions = [
        f"Worst {worst.drop_mv:.3f} mV ({worst_pct:.3f}%) at {worst.instance} "
        f"({worst.x:.3f}, {worst.y:.3f}) um, ringed. Sign-off gives {signoff_pct}%.",
        f"Colour scale from 0 to the {arguments.level}'s share of {limit_pct}% ({limit_mv:.2f} mV). "
        f"Each {bin_um:.2f} um square shows its worst pin, or the nearest pin along its row "
        f"within {FILL_UM:.0f} um.",
    ]
    if macros:
        captions.append("Each tile (grey) is one load at its macro pin, labelled with that pin's drop.")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    width, height = draw(die, macros, pins, worst, limit_mv, captions, title, arguments.out)
    print(f"wrote {arguments.out}: {width} x {height} pixels, {arguments.out.stat().st_size / 1000:.0f} kB")
    print(f"PASS {name}: worst drop {worst.drop_mv:.3f} mV agrees with sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
