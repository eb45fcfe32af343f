#!/usr/bin/python3
# ==============================================================================
# tile_units_picture.py : placed tile cells coloured by lane and unit
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent / "own"))
import netlist  # noqa: E402

# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------
# Lane 0 takes cool hues and lane 1 warm ones
LANE_UNITS = [
    ("unpack",     "operand unpack"),
    ("integer",    "integer ALU"),
    ("fma",        "multiply-add"),
    ("activation", "activation"),
    ("convert",    "output conversion"),
    ("ports",      "operand and result registers"),
    ("control",    "delay lines and control"),
]
LANE_COLOURS = [
    {"unpack": 0x16B4D8, "integer": 0x2E9E3E, "fma": 0x1F3FBF, "activation": 0x6A3DB0,
     "convert": 0x9ACD32, "ports": 0x00806E, "control": 0x8FB8E8},
    {"unpack": 0xFF8C00, "integer": 0xE8C000, "fma": 0xC81E1E, "activation": 0xD0409A,
     "convert": 0x8B5A2B, "ports": 0x5A0A0A, "control": 0xF0A890},
]
LANES = 2

TILE_UNITS = [
    ("feedthrough", "feedthrough repeaters",     0x9C9C9C),
    ("coef",        "coefficient table",         0x707070),
    ("decode",      "decode and reset",          0x404040),
    ("clock",       "clock tree and gates",      0x000000),
    ("scan",        "scan path and scan enable", 0xC8C8C8),
    ("physical",    "fill, decap and taps",      0xFFFFFF),
    ("unassigned",  "unassigned",                0xFF00FF),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
DATA_PINS = {"D", "ENA"}
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK"}

# ------------------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------------------
# Each rule gives the unit that the register is drawn in, then the unit of
# the cone ahead of its data pin. alu_x holds both ALUs of a lane flattened,
# so bits 32 to 63 are the second ALU's x, loaded straight from the first
# ALU's result register.
LANE_NAME = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.")
LANE_RULES = [
    (r"(east|west)_word_q\[",                "ports",      "ports"),
    (r"[ew]_res_we\[",                       "ports",      "ports"),
    (r"[ew]_res\[",                          "ports",      "convert"),
    (r"alu_x\[(3[2-9]|[4-6]\d)\]",           "fma",        "fma"),
    (r"alu_([xyc]|op)\[",                    "unpack",     "unpack"),
    (r"g_alu\[\d+\]\.u_alu\.integer_result", "integer",    "integer"),
    (r"g_alu\[\d+\]\.u_alu\.",               "fma",        "fma"),
    (r"u_activation\.",                      "activation", "activation"),
    (r"",                                    "control",    "control"),
]
TILE_RULES = [
    (r"u_coef_table\.|coef_", "coef",   "coef"),
    (r"dec_|rst_q",           "decode", "decode"),
]


class PictureError(Exception):
    pass


def unit_list():
    units = []
    for lane in range(LANES):
        for key, label in LANE_UNITS:
            units.append((f"{key}{lane}", label, LANE_COLOURS[lane][key]))
    return [TILE_UNITS[0]] + units + TILE_UNITS[1:]


def register_units(name):
    lane = LANE_NAME.match(name)
    if lane:
        rest = name[lane.end():]
        for pattern, unit, cone in LANE_RULES:
            if re.match(pattern, rest):
                return f"{unit}{lane.group(1)}", f"{cone}{lane.group(1)}"
    for pattern, unit, cone in TILE_RULES:
        if re.match(pattern, name):
            return unit, cone
    return None


# ------------------------------------------------------------------------------
# Library and layout
# ------------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.physical = False
        self.outputs = set()


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif words[0] == "CLASS":
                macro.physical = any(word.strip(";") in PHYSICAL_CLASSES for word in words[1:])
            elif words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                macro.outputs.add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
    return macros


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise PictureError(f"{path}: no COMPONENTS section")
    placements = {}
    component = re.compile(r"-\s+(\S+)\s+(\S+)(.*?)\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for statement in section.group(1).split(";"):
        found = component.search(statement)
        if found is None:
            if statement.strip():
                raise PictureError(f"{path}: unplaced component '{statement.strip()[:80]}'")
            continue
        name, master, _, x, y, orient = found.groups()
        placements[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return units, die, placements


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
class Design:
    def __init__(self, module, macros):
        self.module = module
        self.macros = macros
        self.alias = dict(module.assigns)
        self.driver = {}
        self.inputs = {}
        for name, (cell, pins) in module.instances.items():
            macro = macros.get(cell)
            if macro is None:
                raise PictureError(f"instance {name}: no LEF macro {cell}")
            self.inputs[name] = []
            for pin, nets in pins.items():
                if not nets:
                    continue
                if len(nets) != 1:
                    raise PictureError(f"instance {name} pin {pin}: {len(nets)} nets")
                net = self.find(nets[0])
                if pin in macro.outputs:
                    self.driver[net] = name
                else:
                    self.inputs[name].append((pin, net))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.module.instances[name][0]))

    def cone(self, net):
        """Combinational cells ahead of a net, up to registers and ports."""
        cells = set()
        sources = set()
        pending = [net]
        while pending:
            driver = self.driver.get(pending.pop())
            if driver is None or driver in cells:
                continue
            if self.is_sequential(driver):
                sources.add(driver)
                continue
            cells.add(driver)
            pending.extend(net for _, net in self.inputs[driver])
        return cells, sources

    def output_ports(self):
        for port, direction in self.module.directions.items():
            if direction != "output":
                continue
            bounds = self.module.widths.get(port)
            if bounds is None:
                yield port, port
                continue
            high, low = bounds
            for index in range(min(high, low), max(high, low) + 1):
                yield port, f"{port}[{index}]"


def attribute(design):
    """Unit of every instance, and per unit the cells that other units reached too."""
    units = {}
    votes = defaultdict(Counter)

    def vote(net, unit):
        for cell in design.cone(net)[0]:
            votes[cell][unit] += 1

    for name, (cell, _) in design.module.instances.items():
        if design.macros[cell].physical:
            units[name] = "physical"
            continue
        if not design.is_sequential(name):
            continue
        owners = register_units(name)
        if owners is None:
            raise PictureError(f"register {name} matches no unit")
        unit, cone = owners
        units[name] = "clock" if CLOCK_GATE.match(cell) else unit
        for pin, net in design.inputs[name]:
            if pin in DATA_PINS:
                vote(net, cone)
            elif pin in SCAN_PINS:
                vote(net, "scan")
            elif pin in CLOCK_PINS:
                vote(net, "clock")

    # Result ports go with the registers that drive them
    for port, bit in design.output_ports():
        net = design.find(bit)
        if port.endswith("_thru"):
            vote(net, "feedthrough")
        elif port.startswith("scan"):
            vote(net, "scan")
        else:
            _, sources = design.cone(net)
            owners = Counter(units[source] for source in sources)
            vote(net, owners.most_common(1)[0][0] if owners else "unassigned")

    # A cell goes to the unit whose endpoints it reaches most often, and a tie
    # to the unit listed first. A cell that reaches both lanes belongs to the
    # tile's distribution logic, so it goes with the registers that feed it
    # (the coefficient table or decode) rather than with either lane.
    order = {key: position for position, (key, _, _) in enumerate(unit_list())}
    shared = Counter()
    for name, counts in votes.items():
        if name in units:
            continue
        if len({unit[-1] for unit in counts if unit[-1].isdigit()}) > 1:
            sources = set()
            for _, net in design.inputs[name]:
                sources |= design.cone(net)[1]
            feeds = Counter(units[source] for source in sources)
            if feeds:
                counts = feeds
        best = max(counts.values())
        winners = sorted((unit for unit, count in counts.items() if count == best), key=order.get)
        units[name] = winners[0]
        if len(votes[name]) > 1:
            shared[winners[0]] += 1
    for name in design.module.instances:
        units.setdefault(name, "unassigned")
    return units, shared


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
def add_text(layout, cell, layer, text, x, y, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height)
    cell.shapes(layer).insert(region.moved(db.Point(round(x / layout.dbu), round(y / layout.dbu))))


def draw(die, dbu_per_micron, placements, macros, units, counts, width_pixels, path):
    layout = db.Layout()
    layout.dbu = 1.0 / dbu_per_micron
    top = layout.create_cell("vxu_tile_units")
    table = unit_list()
    layers = {key: layout.layer(number, 0) for number, (key, _, _) in enumerate(table, start=1)}
    ink = layout.layer(100, 0)
    outline = layout.layer(101, 0)

    # Cells
    for name, (master, x, y, orient) in placements.items():
        macro = macros[master]
        width = round(macro.width * dbu_per_micron)
        height = round(macro.height * dbu_per_micron)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers[units[name]]).insert(db.Box(x, y, x + width, y + height))
    die_width = (die[2] - die[0]) / dbu_per_micron
    top.shapes(outline).insert(db.Box(*die))

    # Legend
    text_height = 1.5
    row = 2.2
    column_width = die_width / 3
    left = die[0] / dbu_per_micron
    top_edge = die[1] / dbu_per_micron - 3.5
    add_text(layout, top, ink, "vxu_tile placed cells by unit, south edge is the control edge, "
             "power grid not drawn", left, die[3] / dbu_per_micron + 1.2, text_height)
    groups = [
        ("lane 0", [entry for entry in table if entry[0].endswith("0")]),
        ("lane 1", [entry for entry in table if entry[0].endswith("1")]),
        ("tile", [entry for entry in table if not entry[0][-1].isdigit()]),
    ]
    for column, (title, entries) in enumerate(groups):
        x = left + column * column_width
        add_text(layout, top, ink, title, x, top_edge - text_height, text_height)
        for line, (key, label, _) in enumerate(entries, start=1):
            y = top_edge - text_height - line * row
            swatch = db.DBox(x, y - 0.1, x + 3.0, y + text_height)
            top.shapes(layers[key]).insert(swatch)
            top.shapes(outline).insert(swatch)
            add_text(layout, top, ink, f"{label} ({counts[key]:,})", x + 3.8, y, text_height)
    bottom = top_edge - text_height - (max(len(entries) for _, entries in groups) + 0.6) * row

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for key, _, colour in table:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key])}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for layer, colour, pattern in ((ink, 0x000000, 0), (outline, 0x000000, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer)}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 1.0
    area = db.DBox(left - margin, bottom, left + die_width + margin, die[3] / dbu_per_micron + 3.8)
    height_pixels = round(width_pixels * area.height() / area.width())
    view.zoom_box(area)
    view.save_image_with_options(str(path), width_pixels, height_pixels, 0, 1, 0, area, False)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Draw the placed tile coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--summary", help="text file of colours and counts")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    options = parser.parse_args()

    try:
        macros = read_lefs(options.lef)
        dbu_per_micron, die, placements = read_def(options.def_file)
        modules = netlist.read(options.netlist)
        if len(modules) != 1:
            raise PictureError(f"{options.netlist}: {len(modules)} modules, expected one flat module")
        module = next(iter(modules.values()))

        missing = sorted(set(placements) ^ set(module.instances))
        if missing:
            raise PictureError(f"DEF and netlist differ in {len(missing)} instances, such as {missing[0]}")

        design = Design(module, macros)
        units, shared = attribute(design)
    except (OSError, PictureError, netlist.NetlistError) as error:
        sys.exit(f"tile_units_picture: {error}")

    counts = Counter(units.values())
    table = unit_list()
    logic = sum(count for key, count in counts.items() if key != "physical")
    lines = [f"{'unit':<36} {'colour':<8} {'cells':>6} {'shared':>6}"]
    for key, label, colour in table:
        lane = f"lane {key[-1]} " if key[-1].isdigit() else ""
        lines.append(f"{lane + label:<36} #{colour:06x}  {counts[key]:>6} {shared[key]:>6}")
    lines.append(f"{'cells other than fill':<36} {'':<8} {logic:>6} {sum(shared.values()):>6}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if options.summary:
        Path(options.summary).write_text(
            f"# Generated by scripts/tile_units_picture.py from {options.def_file}\n" + report)

    if counts["unassigned"] > logic / 20:
        sys.exit(f"tile_units_picture: {counts['unassigned']} of {logic} cells unassigned")

    draw(die, dbu_per_micron, placements, macros, units, counts, options.width, options.out)
    print(f"wrote {options.out}")


if __name__ == "__main__":
    main()
