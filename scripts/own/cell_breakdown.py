#!/usr/bin/python3
# ==============================================================================
# cell_breakdown.py : top cells by class, cause and stage, with power
# ==============================================================================

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RESULTS = "build/vxu/flow/results/asap7/vxu"
NETLIST = "build/vxu/synth/synth.v"
POWER = "build/signoff/vxu/power/instances.tsv"
REPORT = "build/signoff/vxu/report.json"
OUT = "build/cells"

# Stage, its database under the results folder, and its column heading
STAGES = [
    ("synthesis", None, "synth"),
    ("floorplan", "base/2_floorplan.odb", "floorplan"),
    ("placed", "base/3_5_place_dp.odb", "placed"),
    ("repaired", "base/3_place.odb", "repaired"),
    ("clock tree", "base/4_cts.odb", "cts"),
    ("global route", "base/5_1_grt.odb", "grt"),
    ("routed", "base/6_final.odb", "routed"),
    ("ECO", "eco/6_final.odb", "eco"),
]
POWER_COLUMNS = ("instance", "cell", "total_w")
MODULES = ("u_west_column", "u_east_column", "u_regfile", "u_dispatch")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
LATCH = re.compile(r"^(DHL|DLL)")

# Port groups, as in the functional constraints
PORT_GROUPS = [
    (re.compile(r"^stream_[ew]_in\["), "stream input"),
    (re.compile(r"^stream_[ew]_out\["), "stream output"),
    (re.compile(r"^instr_"), "instruction input"),
    (re.compile(r"^rst_n$"), "core reset"),
    (re.compile(r"^axi_rst_n$"), "axi reset"),
    (re.compile(r"^s_axi_.*(valid|ready|addr|data|strb|resp)"), "axi port"),
    (re.compile(r"^scan_in\["), "scan input"),
    (re.compile(r"^scan_out\["), "scan output"),
    (re.compile(r"^scan_en$"), "scan enable"),
]

# Class rows in the order of the tables, and whether sign-off counts them as placed
CLASSES = [
    ("synthesized logic", True),
    ("scan stitch", True),
    ("port buffers", True),
    ("design repair", True),
    ("setup repair", True),
    ("hold cells", True),
    ("hold ECO", True),
    ("clock tree", True),
    ("tie cells", True),
    ("antenna diodes", True),
    ("other", True),
    ("tap cells", False),
    ("filler and decap", False),
    ("tiles", False),
]
PLACED = {name for name, placed in CLASSES if placed}

# Cells that the layout tool adds, by the stem of its instance names
ADDED = [
    (re.compile(r"^input\d+$"), "port buffers", "input"),
    (re.compile(r"^output\d+$"), "port buffers", "output"),
    (re.compile(r"^wire\d+$"), "design repair", "wire*"),
    (re.compile(r"^max_length\d+$"), "design repair", "max_length*"),
    (re.compile(r"^load_slew\d+$"), "design repair", "load_slew*"),
    (re.compile(r"^(rebuffer|split)\d+$"), "setup repair", "rebuffer*"),
    (re.compile(r"^remap\d+$"), "setup repair", "remap*"),
    (re.compile(r"^clone\d+$"), "setup repair", "clone*"),
    (re.compile(r"^hold\d+$"), "hold cells", None),
    (re.compile(r"^eco_hold_\d+$"), "hold ECO", None),
    (re.compile(r"^clkbuf_|^clkinv_|^clkload\d+$|^delaybuf_"), "clock tree", None),
    (re.compile(r"^.*_buffer$"), "scan stitch", "port buffer"),
]


# Flow step behind a stage, for cells that the stage adds
STEPS = {
    "placed": "placement",
    "repaired": "placement repair",
    "clock tree": "clock tree repair",
    "global route": "global route repair",
    "routed": "routing",
    "ECO": "ECO",
}


class BreakdownError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_power(path):
    if not path.exists():
        raise BreakdownError(f"power table {path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in POWER_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise BreakdownError(f"power table {path} has no column {', '.join(missing)} "
                                 f"(columns: {', '.join(reader.fieldnames or [])})")
        power = {}
        for row in reader:
            try:
                power[row["instance"]] = (row["cell"], float(row["total_w"]))
            except ValueError:
                raise BreakdownError(f"power table {path}: cannot read '{row['total_w']}' for {row['instance']}")
    if not power:
        raise BreakdownError(f"power table {path} has no rows")
    return power


def read_figures(path):
    if not path.exists():
        raise BreakdownError(f"sign-off report {path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw", "placed_cells") if name not in figures]
    if missing:
        raise BreakdownError(f"sign-off report {path} has no figure {', '.join(missing)}")
    return figures


def read_netlist(path):
    """Instances of the synthesized netlist, as name to cell."""
    if not path.exists():
        raise BreakdownError(f"netlist {path} is missing")
    text = re.sub(r"//.*", "", path.read_text())
    cells = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.", text, re.M):
        if cell not in ("module", "input", "output", "wire", "inout", "assign"):
            cells[name.lstrip("\\")] = cell
    if not cells:
        raise BreakdownError(f"netlist {path} holds no instances")
    return cells


def dump_database(reader, database, out):
    """Runs the reader on one database and returns its dump."""
    if not database.exists():
        raise BreakdownError(f"database {database} is missing")
    dump = out / (database.parent.name + "_" + database.stem + ".txt")
    log = dump.with_suffix(".log")
    dump.unlink(missing_ok=True)
    environment = os.environ | {"CELLS_DB": str(database), "CELLS_OUT": str(dump)}
    with open(log, "w") as handle:
        try:
            status = subprocess.run([reader, "-exit", str(HERE / "cell_breakdown.tcl")], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=900).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            raise BreakdownError(f"{reader} could not read {database}: {error}")
    lines = dump.read_text().splitlines() if dump.exists() else []
    if status != 0 or not lines or not lines[-1].startswith("END "):
        errors = [line for line in log.read_text().splitlines() if re.search(r"error", line, re.I)]
        raise BreakdownError(f"{Path(reader).name} could not read {database} (exit {status}, log {log})"
                             + (f": {errors[0]}" if errors else ""))
    return lines


class Layout:
    """Instances, masters and connections of one database dump."""

    def __init__(self, lines):
        self.masters = {}
        self.cells = {}
        self.port_net = {}
        self.pins = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        for line in lines:
            words = line.split()
            if words[0] == "UNITS":
                units = int(words[1])
            elif words[0] == "MASTER":
                self.masters[words[1]] = (words[2], int(words[3]) * int(words[4]) / units ** 2)
            elif words[0] == "PORT":
                name, net = plain(words[1]), plain(words[3])
                self.port_net[name] = net
                if words[2] == "INPUT":
                    self.driver[net] = ("port", name, None)
                else:
                    self.loads[net].append(("port", name, None))
            elif words[0] == "INST":
                self.cells[plain(words[1])] = words[2]
            elif words[0] == "PIN":
                name, net = plain(words[1]), plain(words[4])
                self.pins[name].append((words[2], words[3], net))
                if words[3] == "OUTPUT":
                    self.driver[net] = ("inst", name, words[2])
                else:
                    self.loads[net].append(("inst", name, words[2]))
        self.count = int(lines[-1].split()[1])
        if self.count != len(self.cells):
            raise BreakdownError(f"dump lists {len(self.cells)} of {self.count} instances")

    def kind(self, name):
        return self.masters.get(self.cells[name], ("CORE", 0.0))[0]

    def area(self, name):
        return self.masters.get(self.cells[name], ("CORE", 0.0))[1]

    def inputs(self, name):
        return [(pin, net) for pin, io, net in self.pins[name] if io != "OUTPUT"]

    def outputs(self, name):
        return [net for _, io, net in self.pins[name] if io == "OUTPUT"]


# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
def clock_root(layout, net, seen=None):
    """Clock port that reaches a net through repeaters and clock gates."""
    seen = seen or set()
    while net not in seen:
        seen.add(net)
        source = layout.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        cell = layout.cells[source[1]]
        if layout.kind(source[1]) == "BLOCK":
            return None
        nets = dict(layout.inputs(source[1]))
        if cell.startswith("ICG"):
            net = nets.get("CLK")
        elif REPEATER.match(cell) and len(nets) == 1:
            net = next(iter(nets.values()))
        else:
            return None
    return None


def register_domains(layout):
    domains = {}
    for name, cell in layout.cells.items():
        if SEQUENTIAL.match(cell) and not cell.startswith("ICG"):
            nets = dict(layout.inputs(name))
            domains[name] = clock_root(layout, nets.get("CLK")) or "none"
    return domains


def clock_nets(layout):
    """Nets of the clock trees, with the clock that drives each."""
    found = {}
    for port in ("clk", "axi_clk"):
        if port not in layout.port_net:
            continue
        stack = [layout.port_net[port]]
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found[net] = port
            for kind, name, pin in layout.loads.get(net, []):
                if kind != "inst" or layout.kind(name) == "BLOCK":
                    continue
                cell = layout.cells[name]
                if (cell.startswith("ICG") and pin == "CLK") or (REPEATER.match(cell) and pin == "A"):
                    stack.extend(layout.outputs(name))
    return found


# ------------------------------------------------------------------------------
# Paths through added cells
# ------------------------------------------------------------------------------
def port_group(port):
    return next((group for pattern, group in PORT_GROUPS if pattern.match(port)), "port " + port)


def is_added_repeater(layout, synthesized, name):
    return name not in synthesized and REPEATER.match(layout.cells[name]) is not None


class Tracer:
    """Launch and capture points of the paths through added repeaters."""

    def __init__(self, layout, synthesized, domains):
        self.layout = layout
        self.synthesized = synthesized
        self.domains = domains
        self.launch_memo = {}
        self.capture_memo = {}
        self.gates = {name: clock_root(layout, dict(layout.inputs(name)).get("CLK")) or "none"
                      for name, cell in layout.cells.items() if cell.startswith("ICG")}

    def chain_input(self, name):
        """Net ahead of the first added repeater of the chain that holds this one."""
        layout = self.layout
        net = layout.inputs(name)[0][1]
        seen = set()
        while net not in seen:
            seen.add(net)
            source = layout.driver.get(net)
            if source is None or source[0] == "port" or not is_added_repeater(layout, self.synthesized, source[1]):
                return net
            net = layout.inputs(source[1])[0][1]
        return net

    def launch(self, net):
        """Launch labels of a net: register domains, port groups and tile outputs."""
        layout = self.layout
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.launch_memo or (current in open_nets and not expanded):
                continue
            source = layout.driver.get(current)
            if source is None:
                self.launch_memo[current] = frozenset()
                continue
            if source[0] == "port":
                self.launch_memo[current] = frozenset([port_group(source[1])])
                continue
            name = source[1]
            if layout.kind(name) == "BLOCK":
                self.launch_memo[current] = frozenset(["tile"])
                continue
            if name in self.domains:
                self.launch_memo[current] = frozenset([f"{self.domains[name]} register"])
                continue
            if layout.cells[name].startswith("ICG"):
                self.launch_memo[current] = frozenset()
                continue
            fanin = [input_net for _, input_net in layout.inputs(name)]
            if expanded:
                labels = set()
                for input_net in fanin:
                    labels |= self.launch_memo.get(input_net, frozenset())
                self.launch_memo[current] = frozenset(labels)
            else:
                open_nets.add(current)
                stack.append((current, True))
                stack.extend((input_net, False) for input_net in fanin if input_net not in self.launch_memo)
        return self.launch_memo[net]

    def capture(self, net):
        """Capture labels of a net: register domains, tile inputs and port groups."""
        layout = self.layout
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.capture_memo or (current in open_nets and not expanded):
                continue
            labels = set()
            fanout = []
            for kind, load, pin in layout.loads.get(current, []):
                if kind == "port":
                    labels.add(port_group(load))
                elif layout.kind(load) == "BLOCK":
                    labels.add("tile")
                elif load in self.domains:
                    labels.add(f"{self.domains[load]} register" + (" shift" if pin == "SI" else ""))
                elif layout.cells[load].startswith("ICG"):
                    labels.add(f"{self.gates.get(load, 'none')} clock gate")
                else:
                    fanout.extend(layout.outputs(load))
            if expanded:
                for output_net in fanout:
                    labels |= self.capture_memo.get(output_net, frozenset())
                self.capture_memo[current] = frozenset(labels)
            else:
                open_nets.add(current)
                stack.append((current, True))
                stack.extend((output_net, False) for output_net in fanout if output_net not in self.capture_memo)
        return self.capture_memo[net]


def clock_of(label):
    """Clock behind a launch or capture label, where it has one."""
    if label == "tile":
        return "clk"
    head = label.split()[0]
    return head if head in ("clk", "axi_clk") else None


def path_name(tracer, name):
    """Names the path that an added cell sits on, from its launch and capture."""
    launch = set(tracer.launch(tracer.chain_input(name)))
    capture = set()
    for net in tracer.layout.outputs(name):
        capture |= tracer.capture(net)
    shift = {label for label in capture if label.endswith("shift")}
    if shift and shift == capture:
        return "scan shift, " + " and ".join(sorted(label.split()[0] for label in shift))
    capture = {label.replace("clock gate", "register") for label in capture - shift}
    ends = " and ".join(sorted(capture)) or "nothing"
    if "scan enable" in launch:
        return "scan enable fanout"
    for group in ("scan input", "stream input", "instruction input", "core reset", "axi reset", "axi port"):
        if group in launch:
            return f"{group} to {ends}"
    launched = {clock_of(label) for label in launch} - {None}
    captured = {clock_of(label) for label in capture} - {None}
    if "axi_clk" in launched and "clk" in captured:
        return "axi_clk to clk"
    if "clk" in launched and "axi_clk" in captured:
        return "clk to axi_clk"
    return f"{' and '.join(sorted(launch)) or 'nothing'} to {ends}"


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
def module_of_names(layout, synthesized):
    """Module of every synthesized instance. Unnamed gates go with what they feed."""
    module = {}
    unnamed = []
    for name in synthesized:
        if name not in layout.cells or layout.kind(name) == "BLOCK":
            continue
        head = name.split(".")[0]
        if head in MODULES:
            module[name] = head
        elif re.match(r"^_\d+_$", name):
            unnamed.append(name)
        else:
            module[name] = "top"
    for direction in ("fanout", "fanin"):
        changed = True
        while changed and unnamed:
            changed = False
            left = []
            for name in unnamed:
                votes = Counter()
                if direction == "fanout":
                    for net in layout.outputs(name):
                        for kind, load, _ in layout.loads.get(net, []):
                            if kind == "inst" and load in module:
                                votes[module[load]] += 1
                else:
                    for _, net in layout.inputs(name):
                        source = layout.driver.get(net)
                        if source and source[0] == "inst" and source[1] in module:
                            votes[module[source[1]]] += 1
                if votes:
                    module[name] = votes.most_common(1)[0][0]
                    changed = True
                else:
                    left.append(name)
            unnamed = left
    for name in unnamed:
        module[name] = "top"
    return module


def classify(layout, synthesized, modules, first_seen):
    """Class and detail of every instance of one layout."""
    domains = register_domains(layout)
    clocks = clock_nets(layout)
    tracer = Tracer(layout, synthesized, domains)
    classes = {}
    for name, cell in layout.cells.items():
        kind = layout.kind(name)
        if kind == "BLOCK":
            classes[name] = ("tiles", "vxu_tile")
        elif kind == "CORE_SPACER" or re.match(r"^(FILLER|DECAP)", cell):
            classes[name] = ("filler and decap", "decap" if cell.startswith("DECAP") else "filler")
        elif kind.startswith("CORE_WELLTAP") or kind.startswith("ENDCAP") or cell.startswith("TAPCELL"):
            classes[name] = ("tap cells", "endcap" if name.startswith("PHY_EDGE_ROW") else "tapcell")
        elif kind in ("CORE_TIEHIGH", "CORE_TIELOW") or cell.startswith("TIE"):
            classes[name] = ("tie cells", "synthesized" if name in synthesized else "added")
        elif kind == "CORE_ANTENNACELL" or cell.startswith("ANTENNA"):
            classes[name] = ("antenna diodes", "diode")
        elif name in synthesized:
            classes[name] = ("synthesized logic", modules.get(name, "top"))
        elif LATCH.match(cell):
            classes[name] = ("scan stitch", "lockup latch")
        else:
            outputs = layout.outputs(name)
            on_clock = next((clocks[net] for net in outputs if net in clocks), None)
            match = next(((group, detail) for pattern, group, detail in ADDED if pattern.match(name)), None)
            if on_clock and (match is None or match[0] != "clock tree"):
                classes[name] = ("clock tree", f"{on_clock}, repair on the tree")
            elif match and match[0] == "clock tree":
                classes[name] = ("clock tree", f"{on_clock or 'no clock'}, tree builder")
            elif match and match[0] in ("hold cells", "hold ECO"):
                classes[name] = (match[0], path_name(tracer, name))
            elif match and match[1] == "rebuffer*" and first_seen[name] == "placed":
                classes[name] = ("design repair", "rebuffer*, timing-driven placement")
            elif match and match[0] == "design repair":
                classes[name] = (match[0], f"{match[1]}, {STEPS[first_seen[name]]}")
            elif match:
                classes[name] = match
            else:
                classes[name] = ("other", cell)
    return classes


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def table(headings, rows, aligns):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if align == "<" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule])


def group_rows(keys, value):
    """Rows of class and detail in table order, with a sum row for each class of several details."""
    rows = []
    for name, _ in CLASSES:
        details = sorted(detail for group, detail in keys if group == name)
        if not details:
            continue
        if len(details) > 1:
            rows.append((name, "all", value(name, None)))
        for detail in details:
            rows.append((name if len(details) == 1 else "", detail, value(name, detail)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Top cells by class and cause at each layout stage.")
    parser.add_argument("--results", default=RESULTS, help="the top's flow results (base/ and eco/)")
    parser.add_argument("--netlist", default=NETLIST, help="the top's synthesized netlist")
    parser.add_argument("--power", default=POWER, help="per-instance power of the signed-off top")
    parser.add_argument("--report", default=REPORT, help="sign-off report, for the tiles' power and placed_cells")
    parser.add_argument("--reader", default="openroad", help="program that runs cell_breakdown.tcl on a database")
    parser.add_argument("--out", default=OUT)
    parser.add_argument("-j", "--jobs", type=int, default=2)
    arguments = parser.parse_args()

    def path(value):
        return Path(value) if Path(value).is_absolute() else ROOT / value

    out = path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        power = read_power(path(arguments.power))
        figures = read_figures(path(arguments.report))
        synthesized = read_netlist(path(arguments.netlist))
        databases = [path(arguments.results) / database for _, database, _ in STAGES if database]
        missing = [str(database) for database in databases if not database.exists()]
        if missing:
            raise BreakdownError("database missing: " + ", ".join(missing))
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            dumps = list(pool.map(lambda database: dump_database(arguments.reader, database, out), databases))
        layouts = dict(zip([stage for stage, database, _ in STAGES if database], map(Layout, dumps)))
    except (BreakdownError, OSError) as error:
        print(f"error: {error}")
        print("FAIL cell-breakdown: the breakdown could not run")
        return 1

    floorplan = layouts["floorplan"]
    modules = module_of_names(floorplan, synthesized)
    areas = {cell: area for cell, (_, area) in floorplan.masters.items()}

    # Synthesis, read from the netlist with the floorplan's cell sizes
    counts = {}
    synth_classes = {}
    for name, cell in synthesized.items():
        kind = floorplan.masters.get(cell, ("CORE", 0.0))[0]
        if kind == "BLOCK":
            synth_classes[name] = ("tiles", "vxu_tile")
        elif cell.startswith("TIE"):
            synth_classes[name] = ("tie cells", "synthesized")
        else:
            synth_classes[name] = ("synthesized logic", modules.get(name, "top"))
    counts["synthesis"] = Counter(synth_classes.values())
    synth_area = sum(areas.get(cell, 0.0) for name, cell in synthesized.items()
                                 if synth_classes[name][0] != "tiles")

    first_seen = {}
    for stage, layout in layouts.items():
        for name in layout.cells:
            first_seen.setdefault(name, stage)
    stage_classes = {}
    for stage, layout in layouts.items():
        stage_classes[stage] = classify(layout, synthesized, modules, first_seen)
        counts[stage] = Counter(stage_classes[stage].values())

    # Power of the signed-off layout, which the ECO stage is
    final = layouts["ECO"]
    final_classes = stage_classes["ECO"]
    absent = [name for name in final.cells if name not in power]
    if absent:
        print(f"error: {len(absent)} instances of the ECO layout have no power row, such as {absent[0]}")
        print("FAIL cell-breakdown: the power table is of another layout")
        return 1
    other_cell = [name for name in final.cells if power[name][0] != final.cells[name]]
    if other_cell:
        name = other_cell[0]
        print(f"error: {len(other_cell)} instances differ in cell from the power table, such as {name} "
              f"({final.cells[name]} against {power[name][0]})")
        print("FAIL cell-breakdown: the power table is of another layout")
        return 1
    extra = len(power) - len(final.cells)

    # Sign-off counts each tile with the power of its own run and lists the
    # tiles at zero in the table, so their share comes from the report.
    tiles = [name for name, group in final_classes.items() if group[0] == "tiles"]
    table_w = sum(watts for _, watts in power.values())
    block_w = figures["power_mw"] * 1e-3
    tile_w = {name: power[name][1] for name in tiles}
    if sum(tile_w.values()) == 0:
        tile_w = {name: figures["macro_power_mw"] * 1e-3 / len(tiles) for name in tiles}
    own_w = block_w - sum(tile_w.values())
    own_table_w = table_w - sum(power[name][1] for name in tiles)
    if abs(own_table_w - own_w) > 1e-3 * block_w:
        print(f"error: the power table gives the top's own cells {own_table_w * 1e3:.3f} mW, "
              f"the report {own_w * 1e3:.3f} mW")
        print("FAIL cell-breakdown: the power table and the report disagree")
        return 1
    class_power = defaultdict(float)
    class_area = defaultdict(float)
    for name, group in final_classes.items():
        watts = tile_w.get(name, power[name][1])
        class_power[group] += watts
        class_power[group[0], None] += watts
        class_area[group] += final.area(name)
        class_area[group[0], None] += final.area(name)

    # Table of counts by stage
    keys = set()
    for counter in counts.values():
        keys |= set(counter)
    stage_names = [stage for stage, _, _ in STAGES]

    def stage_counts(name, detail):
        values = []
        for stage in stage_names:
            counter = counts[stage]
            values.append(sum(number for (group, item), number in counter.items()
                              if group == name and (detail is None or item == detail)))
        return values

    rows = [(name, detail, *values) for name, detail, values in group_rows(keys, stage_counts)]
    placed = [sum(number for (group, _), number in counts[stage].items() if group in PLACED) for stage in stage_names]
    rows.append(("placed cells", "as sign-off counts", *placed))
    lines = ["Instances of the top by class and cause", "=" * 39, ""]
    lines.append("Each stage counts the instances of its database (synthesis counts the netlist). "
                 "Placed cells leave out the tiles, tap and endcap cells, fillers and decaps.")
    lines.append("")
    lines.append(table(["class", "cause or module"] + [heading for _, _, heading in STAGES], rows,
                       "<<" + ">" * len(STAGES)))

    verdict = "equal" if figures["placed_cells"] == placed[-1] else "differs, the report is of another layout"
    lines += ["", f"Sign-off's placed_cells figure: {figures['placed_cells']} ({verdict})."]
    lines.append("")

    # Table of area and power at the ECO stage
    def final_values(name, detail):
        key = (name, detail)
        number = sum(value for (group, item), value in counts["ECO"].items()
                     if group == name and (detail is None or item == detail))
        watts = class_power[key]
        return (number, f"{class_area[key]:.1f}", f"{watts * 1e3:.3f}", f"{100 * watts / block_w:.2f}",
                "" if name == "tiles" else f"{100 * watts / own_w:.2f}")

    rows = [(name, detail, *values) for name, detail, values in group_rows(set(counts["ECO"]), final_values)]
    placed_names = [name for name, group in final_classes.items() if group[0] in PLACED]
    placed_w = sum(power[name][1] for name in placed_names)
    rows.append(("placed cells", "as sign-off counts", len(placed_names),
                 f"{sum(final.area(name) for name in placed_names):.1f}", f"{placed_w * 1e3:.3f}",
                 f"{100 * placed_w / block_w:.2f}", f"{100 * placed_w / own_w:.2f}"))
    rows.append(("top's own cells", "all", sum(n for (g, _), n in counts["ECO"].items() if g != "tiles"),
                 f"{sum(v for (g, d), v in class_area.items() if d is None and g != 'tiles'):.1f}",
                 f"{own_w * 1e3:.3f}", f"{100 * own_w / block_w:.2f}", "100.00"))
    rows.append(("block", "all", len(final.cells), f"{sum(v for (g, d), v in class_area.items() if d is None):.1f}",
                 f"{block_w * 1e3:.3f}", "100.00", ""))
    lines += ["Area and power of the signed-off layout", "=" * 39, ""]
    lines.append("Power is sign-off's per-instance figure at the sustained workload (SS). "
                 "Shares are of the whole block, tiles included, and of the top's own cells.")
    lines.append("")
    lines.append(table(["class", "cause or module", "cells", "area um2", "power mW", "% block", "% top cells"],
                       rows, "<<>>>>>"))
    if extra:
        lines += ["", f"The power table holds {extra} rows that are not instances of the layout."]
    lines.append("")

    # Changes to the synthesized cells
    rows = []
    for stage in stage_names[1:]:
        layout = layouts[stage]
        kept = [name for name in synthesized if name in layout.cells]
        scan = sum(1 for name in kept if layout.cells[name].startswith("SDFH") and synthesized[name].startswith("DFF"))
        changed = sum(1 for name in kept if layout.cells[name] != synthesized[name]
                      and not (layout.cells[name].startswith("SDFH") and synthesized[name].startswith("DFF")))
        area = sum(layout.area(name) for name in kept if layout.kind(name) != "BLOCK")
        rows.append((stage, len(synthesized) - len(kept), scan, changed, f"{area:.1f}"))
    lines += ["Synthesized cells through the stages", "=" * 36, ""]
    standard = sum(1 for group in synth_classes.values() if group[0] != "tiles")
    lines.append(f"The netlist holds {standard} standard cells in {synth_area:.1f} um2 and "
                 f"{len(synthesized) - standard} tiles. Flops swapped to scan flops, and cells of another size "
                 "or threshold, are counted against the netlist.")
    lines.append("")
    lines.append(table(["stage", "removed", "scan flops", "other cell", "area um2"], rows, "<>>>>"))
    lines.append("")

    # Paths of the added repeaters in the signed-off layout
    tracer = Tracer(final, synthesized, register_domains(final))
    added = ["port buffers", "design repair", "setup repair", "hold cells", "hold ECO"]
    paths = defaultdict(Counter)
    for name, group in final_classes.items():
        if group[0] in added and REPEATER.match(final.cells[name]):
            paths[group[0] if group[0] not in ("hold cells", "hold ECO") else "hold"][path_name(tracer, name)] += 1
    columns = ["port buffers", "design repair", "setup repair", "hold"]
    totals = Counter()
    for counter in paths.values():
        totals.update(counter)
    rows = [(path_label, *[paths[column][path_label] for column in columns], number)
            for path_label, number in totals.most_common()]
    lines += ["Added repeaters by path", "=" * 23, ""]
    lines.append("Each repeater that the layout added is followed back to where its path launches and forward "
                 "to where it is captured (signed-off layout).")
    lines.append("")
    lines.append(table(["path", "port", "design", "setup", "hold", "all"], rows, "<>>>>>"))
    lines.append("")

    text = "\n".join(lines)
    (out / "cell_breakdown.rst").write_text(text)
    print(text)
    unknown = [name for name, group in final_classes.items() if group[0] == "other"]
    if unknown:
        print(f"note: {len(unknown)} instances fit no class, such as {unknown[0]}")
    print(f"wrote {out / 'cell_breakdown.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
