#!/usr/bin/python3
# ==============================================================================
# cell_breakdown.py : cells by class, cause and stage, with power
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

# Layout, netlist, power and output of each level, below the build folder
PATHS = {
    "top": {"results": "vxu/flow/results/asap7/vxu", "netlist": "vxu/synth/synth.v",
            "signoff": "signoff/vxu", "out": "build/cells"},
    "tile": {"results": "vxu_tile/flow/results/asap7/vxu_tile", "netlist": "vxu_tile/synth/synth.v",
             "signoff": "signoff/vxu_tile", "out": "build/cells/vxu_tile"},
}
TILE_COPIES = 8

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
KINDS = ("internal", "switching", "leakage")
MODULES = ("u_west_column", "u_east_column", "u_regfile", "u_dispatch")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
LATCH = re.compile(r"^(DHL|DLL)")

# Port groups, as in the functional constraints
TOP_PORT_GROUPS = [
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
TILE_PORT_GROUPS = [
    (re.compile(r"^[ew]_in\["), "stream input"),
    (re.compile(r"^[ew]_thru\["), "stream feedthrough"),
    (re.compile(r"^[ew]_res(_we)?\["), "result output"),
    (re.compile(r"^instr"), "instruction input"),
    (re.compile(r"^coef_"), "coefficient input"),
    (re.compile(r"^rst_n$"), "core reset"),
    (re.compile(r"^scan_in\["), "scan input"),
    (re.compile(r"^scan_out\["), "scan output"),
    (re.compile(r"^scan_en$"), "scan enable"),
]
PORT_GROUPS = TOP_PORT_GROUPS
INPUT_GROUPS = ("scan input", "stream input", "instruction input", "coefficient input", "core reset",
                "axi reset", "axi port")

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
        has_kinds = all(f"{kind}_w" in reader.fieldnames for kind in KINDS)
        power = {}
        kinds = {}
        for row in reader:
            try:
                power[row["instance"]] = (row["cell"], float(row["total_w"]))
                if has_kinds:
                    kinds[row["instance"]] = tuple(float(row[f"{kind}_w"]) for kind in KINDS)
            except (TypeError, ValueError):
                raise BreakdownError(f"power table {path}: cannot read the row of {row['instance']}")
    if not power:
        raise BreakdownError(f"power table {path} has no rows")
    apart = [name for name, parts in kinds.items()
             if abs(sum(parts) - power[name][1]) > max(1e-3 * power[name][1], 1e-12)]
    if apart:
        raise BreakdownError(f"power table {path}: internal, switching and leakage power differ from the total on "
                             f"{len(apart)} instances, such as {apart[0]}")
    return power, kinds


def read_kinds(path, power):
    """Internal, switching and leakage power of each instance, from a timer run of its own."""
    if not path.exists():
        raise BreakdownError(f"power split {path} is missing")
    kinds = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        columns = ["instance"] + [f"{kind}_w" for kind in KINDS]
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise BreakdownError(f"power split {path} has no column {', '.join(missing)}")
        for row in reader:
            try:
                kinds[row["instance"]] = tuple(float(row[f"{kind}_w"]) for kind in KINDS)
            except (TypeError, ValueError):
                raise BreakdownError(f"power split {path}: cannot read the row of {row['instance']}")
    absent = [name for name in power if name not in kinds]
    if absent:
        raise BreakdownError(f"power split {path} has no row for {len(absent)} instances, such as {absent[0]}")

    # Each instance must agree with sign-off's total, to the table's rounding
    apart = [name for name, (_, watts) in power.items()
             if abs(sum(kinds[name]) - watts) > max(1e-3 * abs(watts), 1e-12)]
    if apart:
        name = apart[0]
        raise BreakdownError(f"power split {path} differs from sign-off's total on {len(apart)} instances, such as "
                             f"{name} ({sum(kinds[name]):.4g} W against {power[name][1]:.4g} W)")
    return kinds


def read_figures(path, names=("power_mw", "macro_power_mw", "placed_cells")):
    if not path.exists():
        raise BreakdownError(f"sign-off report {path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in names if name not in figures]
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
        self.place = {}
        self.port_net = {}
        self.port_place = {}
        self.pin_place = {}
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
                if len(words) > 5:
                    self.port_place[name] = (int(words[4]) / units, int(words[5]) / units)
                if words[2] == "INPUT":
                    self.driver[net] = ("port", name, None)
                else:
                    self.loads[net].append(("port", name, None))
            elif words[0] == "INST":
                self.cells[plain(words[1])] = words[2]
                if len(words) > 4:
                    self.place[plain(words[1])] = (int(words[3]) / units, int(words[4]) / units)
            elif words[0] == "PIN":
                name, net = plain(words[1]), plain(words[4])
                self.pins[name].append((words[2], words[3], net))
                if len(words) > 6:
                    self.pin_place[name, words[2]] = (int(words[5]) / units, int(words[6]) / units)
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
    for group in INPUT_GROUPS:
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


def unit_of_names(layout, synthesized):
    """Unit of every synthesized tile instance. Registers go by name, as in the
    tile's unit picture, and logic with the units that its outputs reach."""
    sys.path.insert(0, str(HERE.parent))
    import tile_units_picture as picture

    labels = {key: (f"lane {key[-1]} " if key[-1].isdigit() else "") + label for key, label, _ in picture.unit_list()}
    unit = {}
    cone = {}
    logic = []
    for name in synthesized:
        if name not in layout.cells:
            continue
        cell = layout.cells[name]
        if SEQUENTIAL.match(cell):
            owners = picture.register_units(name)
            if owners is None:
                raise BreakdownError(f"register {name} matches no unit of the tile")
            unit[name] = "clock" if cell.startswith("ICG") else owners[0]
            cone[name] = owners[1]
        else:
            logic.append(name)

    # Cells added by the layout pass their loads' votes through
    reach_memo = {}

    def reach(net, seen):
        if net in reach_memo:
            return reach_memo[net]
        votes = Counter()
        waiting = False
        for kind, load, pin in layout.loads.get(net, []):
            if kind == "port":
                if re.match(r"^[ew]_thru\[", load):
                    votes["feedthrough"] += 1
                elif load.startswith("scan"):
                    votes["scan"] += 1
            elif load in cone:
                votes["scan" if pin in ("SI", "SE") else "clock" if pin == "CLK" else cone[load]] += 1
            elif load in unit:
                votes[unit[load]] += 1
            elif load in synthesized:
                waiting = True
            elif load not in seen:
                seen.add(load)
                for output in layout.outputs(load):
                    more, wait = reach(output, seen)
                    votes.update(more)
                    waiting = waiting or wait
        if not waiting:
            reach_memo[net] = (votes, False)
        return votes, waiting

    # Backwards from the registers, one logic level a pass. A cell whose
    # outputs reach both lanes belongs to the tile's distribution logic and
    # is left to the pass that follows the inputs.
    both = []
    while logic:
        found = {}
        left = []
        for name in logic:
            votes = Counter()
            waiting = False
            for net in layout.outputs(name):
                more, wait = reach(net, {name})
                votes.update(more)
                waiting = waiting or wait
            if waiting:
                left.append(name)
            elif len({key[-1] for key in votes if key[-1].isdigit()}) > 1:
                both.append(name)
            elif votes:
                found[name] = votes.most_common(1)[0][0]
            else:
                both.append(name)
        if not found and len(left) == len(logic):
            both.extend(left)
            break
        unit.update(found)
        logic = left
    changed = True
    while changed and both:
        changed = False
        left = []
        for name in both:
            votes = Counter()
            for _, net in layout.inputs(name):
                source = layout.driver.get(net)
                if source and source[0] == "inst" and source[1] in unit:
                    votes[unit[source[1]]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
            else:
                left.append(name)
        both = left
    for name in both:
        unit[name] = "unassigned"
    return {name: labels.get(key, key) for name, key in unit.items()}


def hold_path_class(path):
    if path.startswith("scan shift"):
        return "scan shift"
    if path == "scan enable fanout":
        return "scan enable"
    return "functional"


HOLD_STAGES = {
    "repaired": "placement repair",
    "clock tree": "after the clock tree",
    "global route": "after global route",
    "routed": "routing",
    "ECO": "ECO",
}


def classify(layout, synthesized, modules, first_seen, level="top"):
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
            elif match and match[0] in ("hold cells", "hold ECO") and level == "tile":
                path = hold_path_class(path_name(tracer, name))
                if match[0] == "hold cells":
                    path = f"{HOLD_STAGES[first_seen[name]]}, {path}"
                classes[name] = (match[0], path)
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


def group_rows(keys, value, order=None):
    """Rows of class and detail in table order, with a sum row for each class of several details."""
    rows = []
    for name in order or [name for name, _ in CLASSES]:
        details = sorted(detail for group, detail in keys if group == name)
        if not details:
            continue
        if len(details) > 1:
            rows.append((name, "all", value(name, None)))
        for detail in details:
            rows.append((name if len(details) == 1 else "", detail, value(name, detail)))
    return rows


# ------------------------------------------------------------------------------
# Power by class and kind
# ------------------------------------------------------------------------------
POWER_CLASSES = [
    "clock tree and clock gates",
    "registers",
    "combinational logic",
    "tie cells",
    "scan stitch",
    "port buffers",
    "design repair",
    "setup repair",
    "hold cells",
    "hold ECO",
    "antenna diodes",
    "other",
    "tap cells",
    "filler and decap",
    "tiles",
]


def power_class(group, detail, cell):
    if group == "synthesized logic":
        if cell.startswith("ICG"):
            return "clock tree and clock gates", "clock gates"
        if SEQUENTIAL.match(cell):
            return "registers", detail
        return "combinational logic", detail
    if group == "clock tree":
        return "clock tree and clock gates", "tree buffers and inverters"
    if group == "tiles":
        return "tiles", f"{TILE_COPIES} x vxu_tile"
    return group, detail


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def span_of(layout, net):
    """Half perimeter of a net's pins, from the cells' centres, the tiles' pins and the port pins."""
    points = []
    for kind, name, pin in layout.loads.get(net, []) + ([layout.driver[net]] if net in layout.driver else []):
        if kind == "port":
            place = layout.port_place.get(name)
        else:
            place = layout.pin_place.get((name, pin), layout.place.get(name))
        if place:
            points.append(place)
    if len(points) < 2:
        return 0.0
    xs, ys = zip(*points)
    return max(xs) - min(xs) + max(ys) - min(ys)


def first_register(layout, name, forward):
    """Register, port or logic that a port buffer's path reaches through repeaters. ASAP7's flops
    drive their outputs inverted, so the inverter after a flop counts as a repeater too."""
    seen = set()
    pending = [name]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if forward:
            nets = layout.outputs(current)
            nodes = [(kind, load) for net in nets for kind, load, _ in layout.loads.get(net, [])]
        else:
            nets = [net for _, net in layout.inputs(current)]
            nodes = [layout.driver[net][:2] for net in nets if net in layout.driver]
        for kind, other in nodes:
            if kind == "port":
                return ("port", other)
            if SEQUENTIAL.match(layout.cells[other]) and not layout.cells[other].startswith("ICG"):
                return ("register", other)
            if REPEATER.match(layout.cells[other]) and len(layout.inputs(other)) == 1:
                pending.append(other)
            else:
                return ("logic", other)
    return None


REACH_BINS = ((10, "register within 10 um"), (50, "register 10 to 50 um"), (150, "register 50 to 150 um"))
REACH_LABELS = [label for _, label in REACH_BINS] + ["register over 150 um", "logic between pin and register",
                                                      "none, feedthrough to a port", "no port"]


def port_buffer_reach(layout, synthesized, name):
    """Distance bin from a port buffer's pin to its first register."""
    forward = name.startswith("input")
    port = None
    net = layout.inputs(name)[0][1] if forward else layout.outputs(name)[0]
    current = name
    while port is None:
        if forward:
            source = layout.driver.get(net)
            if source and source[0] == "port":
                port = source[1]
            elif source and is_added_repeater(layout, synthesized, source[1]) and source[1] != current:
                current = source[1]
                net = layout.inputs(current)[0][1]
            else:
                return "no port"
        else:
            ports = [load for kind, load, _ in layout.loads.get(net, []) if kind == "port"]
            repeaters = [load for kind, load, _ in layout.loads.get(net, [])
                         if kind == "inst" and is_added_repeater(layout, synthesized, load) and load != current]
            if ports:
                port = ports[0]
            elif len(repeaters) == 1:
                current = repeaters[0]
                net = layout.outputs(current)[0]
            else:
                return "no port"
    end = first_register(layout, name, forward)
    if end and end[0] == "port":
        return "none, feedthrough to a port"
    if end is None or end[0] != "register" or port not in layout.port_place or end[1] not in layout.place:
        return "logic between pin and register"
    reach = distance(layout.port_place[port], layout.place[end[1]])
    return next((label for limit, label in REACH_BINS if reach < limit), "register over 150 um")


SPAN_BINS = ((20, "under 20 um"), (60, "20 to 60 um"), (150, "60 to 150 um"))
SPAN_LABELS = [label for _, label in SPAN_BINS] + ["over 150 um"]


def span_bin(span):
    return next((label for limit, label in SPAN_BINS if span < limit), SPAN_LABELS[-1])


def use_level(level):
    global PORT_GROUPS
    PORT_GROUPS = TILE_PORT_GROUPS if level == "tile" else TOP_PORT_GROUPS


def main():
    parser = argparse.ArgumentParser(description="Cells of one level by class and cause at each layout stage.")
    parser.add_argument("--level", choices=sorted(PATHS), default="top")
    parser.add_argument("--build", default="build", help="build folder of the layouts and sign-off runs")
    parser.add_argument("--results", help="the level's flow results (base/ and eco/)")
    parser.add_argument("--netlist", help="the level's synthesized netlist")
    parser.add_argument("--signoff", help="sign-off folder of the power run (report.json and power/)")
    parser.add_argument("--power", help="per-instance power of the signed-off level")
    parser.add_argument("--report", help="sign-off report, for the power, the tiles' power and placed_cells")
    parser.add_argument("--block-report", help="the top's sign-off report, for the tile's share of the block")
    parser.add_argument("--tile-report", help="the tile's sign-off report, for the tiles' power where the top's "
                                              "report counts none")
    parser.add_argument("--kinds", help="per-instance internal, switching and leakage power, "
                                        "where the power table has no split")
    parser.add_argument("--by-class", action="store_true",
                        help="add power by class and kind and the causes of added cells (always on for the tile)")
    parser.add_argument("--reader", default="openroad", help="program that runs cell_breakdown.tcl on a database")
    parser.add_argument("--out")
    parser.add_argument("-j", "--jobs", type=int, default=2)
    arguments = parser.parse_args()

    def path(value):
        return Path(value) if Path(value).is_absolute() else ROOT / value

    level = arguments.level
    use_level(level)
    build = arguments.build
    paths = PATHS[level]
    results = arguments.results or f"{build}/{paths['results']}"
    netlist = arguments.netlist or f"{build}/{paths['netlist']}"
    signoff = arguments.signoff or f"{build}/{paths['signoff']}"
    power_path = arguments.power or f"{signoff}/power/instances.tsv"
    report_path = arguments.report or f"{signoff}/report.json"
    block_path = arguments.block_report or f"{build}/signoff/vxu/report.json"
    tile_path = arguments.tile_report or f"{build}/signoff/vxu_tile/report.json"
    by_class = arguments.by_class or level == "tile"
    name_of_level = "top" if level == "top" else "tile"

    out = path(arguments.out or paths["out"])
    out.mkdir(parents=True, exist_ok=True)
    try:
        power, kinds = read_power(path(power_path))
        figures = read_figures(path(report_path), ("power_mw", "macro_power_mw") if by_class
                               else ("power_mw", "macro_power_mw", "placed_cells"))
        if by_class and not kinds:
            if not arguments.kinds:
                raise BreakdownError(f"power table {power_path} has no internal, switching and leakage columns "
                                     "and no --kinds table is given")
            kinds = read_kinds(path(arguments.kinds), power)
        block_figures = read_figures(path(block_path), ("power_mw", "macro_power_mw")) if level == "tile" else None
        synthesized = read_netlist(path(netlist))
        databases = [path(results) / database for _, database, _ in STAGES if database]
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
    try:
        modules = unit_of_names(floorplan, synthesized) if level == "tile" else module_of_names(floorplan, synthesized)
    except BreakdownError as error:
        print(f"error: {error}")
        print("FAIL cell-breakdown: the breakdown could not run")
        return 1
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
        stage_classes[stage] = classify(layout, synthesized, modules, first_seen, level)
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
    notes = []
    if tiles and sum(tile_w.values()) == 0 and figures["macro_power_mw"] > 0:
        tile_w = {name: figures["macro_power_mw"] * 1e-3 / len(tiles) for name in tiles}
    elif tiles and sum(tile_w.values()) == 0:
        # A power run without the levels check counts no tile, so each tile
        # takes the power of the tile's own run, as sign-off would.
        try:
            tile_figures = read_figures(path(tile_path), ("power_mw",))
        except (BreakdownError, OSError, ValueError) as error:
            print(f"error: {error}")
            print("FAIL cell-breakdown: the tiles' power is unknown")
            return 1
        tile_w = {name: tile_figures["power_mw"] * 1e-3 for name in tiles}
        block_w += sum(tile_w.values())
        notes.append(f"The report counts no tile power, since its run left out the levels check, so each tile "
                     f"takes the {tile_figures['power_mw']:.3f} mW of the tile's own run ({tile_path}).")
    own_w = block_w - sum(tile_w.values())
    own_table_w = table_w - sum(power[name][1] for name in tiles)
    if abs(own_table_w - own_w) > 1e-3 * block_w:
        print(f"error: the power table gives the {name_of_level}'s own cells {own_table_w * 1e3:.3f} mW, "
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

    # The tile's figures count once for each copy in the block
    if level == "tile":
        whole_w = block_figures["power_mw"] * 1e-3
        copies_w = block_figures["macro_power_mw"] * 1e-3
        if copies_w == 0:
            copies_w = TILE_COPIES * block_w
            whole_w += copies_w
            notes.append(f"The top's report counts no tile power, since its run left out the levels check, so the "
                         f"block is its {block_figures['power_mw']:.3f} mW and {TILE_COPIES} copies of this tile.")
        if abs(copies_w - TILE_COPIES * block_w) > 1e-2 * copies_w:
            print(f"error: the top counts its tiles at {copies_w * 1e3:.3f} mW, not {TILE_COPIES} x "
                  f"{block_w * 1e3:.3f} mW")
            print("FAIL cell-breakdown: the tile's power run is not the one that the block counts")
            return 1
        share_w = whole_w / TILE_COPIES
    else:
        share_w = block_w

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
    title = f"Instances of the {name_of_level} by class and cause"
    lines = [title, "=" * len(title), ""]
    if level == "top":
        lines.append("Each stage counts the instances of its database (synthesis counts the netlist). "
                     "Placed cells leave out the tiles, tap and endcap cells, fillers and decaps.")
    else:
        lines.append("Each stage counts the instances of its database (synthesis counts the netlist). "
                     "Placed cells leave out tap and endcap cells, fillers and decaps.")
    lines.append("")
    lines.append(table(["class", "cause or unit" if level == "tile" else "cause or module"]
                       + [heading for _, _, heading in STAGES], rows, "<<" + ">" * len(STAGES)))

    if "placed_cells" in figures:
        verdict = "equal" if figures["placed_cells"] == placed[-1] else "differs, the report is of another layout"
        lines += ["", f"Sign-off's placed_cells figure: {figures['placed_cells']} ({verdict})."]
    else:
        lines += ["", "Sign-off's placed_cells figure: not in the report, whose run left out the placement check."]
    lines.append("")

    # Table of area and power at the ECO stage
    def final_values(name, detail):
        key = (name, detail)
        number = sum(value for (group, item), value in counts["ECO"].items()
                     if group == name and (detail is None or item == detail))
        watts = class_power[key]
        if level == "tile":
            return (number, f"{class_area[key]:.1f}", f"{watts * 1e3:.3f}", f"{100 * watts / block_w:.2f}",
                    f"{100 * watts / share_w:.2f}")
        return (number, f"{class_area[key]:.1f}", f"{watts * 1e3:.3f}", f"{100 * watts / block_w:.2f}",
                "" if name == "tiles" else f"{100 * watts / own_w:.2f}")

    rows = [(name, detail, *values) for name, detail, values in group_rows(set(counts["ECO"]), final_values)]
    placed_names = [name for name, group in final_classes.items() if group[0] in PLACED]
    placed_w = sum(power[name][1] for name in placed_names)
    placed_area = f"{sum(final.area(name) for name in placed_names):.1f}"
    all_area = f"{sum(v for (g, d), v in class_area.items() if d is None):.1f}"
    if level == "tile":
        rows.append(("placed cells", "as sign-off counts", len(placed_names), placed_area, f"{placed_w * 1e3:.3f}",
                     f"{100 * placed_w / block_w:.2f}", f"{100 * placed_w / share_w:.2f}"))
        rows.append(("tile", "all", len(final.cells), all_area, f"{block_w * 1e3:.3f}", "100.00",
                     f"{100 * block_w / share_w:.2f}"))
    else:
        rows.append(("placed cells", "as sign-off counts", len(placed_names), placed_area, f"{placed_w * 1e3:.3f}",
                     f"{100 * placed_w / block_w:.2f}", f"{100 * placed_w / own_w:.2f}"))
        rows.append(("top's own cells", "all", sum(n for (g, _), n in counts["ECO"].items() if g != "tiles"),
                     f"{sum(v for (g, d), v in class_area.items() if d is None and g != 'tiles'):.1f}",
                     f"{own_w * 1e3:.3f}", f"{100 * own_w / block_w:.2f}", "100.00"))
        rows.append(("block", "all", len(final.cells), all_area, f"{block_w * 1e3:.3f}", "100.00", ""))
    lines += ["Area and power of the signed-off layout", "=" * 39, ""]
    if level == "tile":
        lines.append("Power is sign-off's per-instance figure at the sustained workload (SS). Shares are of the "
                     f"tile, and of the whole block with the tile counted {TILE_COPIES} times "
                     f"({whole_w * 1e3:.3f} mW).")
        headings = ["class", "cause or unit", "cells", "area um2", "power mW", "% tile", f"% block (x{TILE_COPIES})"]
    else:
        lines.append("Power is sign-off's per-instance figure at the sustained workload (SS). "
                     "Shares are of the whole block, tiles included, and of the top's own cells.")
        headings = ["class", "cause or module", "cells", "area um2", "power mW", "% block", "% top cells"]
    lines.append("")
    lines.append(table(headings, rows, "<<>>>>>"))
    if extra:
        lines += ["", f"The power table holds {extra} rows that are not instances of the layout."]
    for note in notes:
        lines += ["", note]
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
    if level == "top":
        lines.append(f"The netlist holds {standard} standard cells in {synth_area:.1f} um2 and "
                     f"{len(synthesized) - standard} tiles. Flops swapped to scan flops, and cells of another size "
                     "or threshold, are counted against the netlist.")
    else:
        lines.append(f"The netlist holds {standard} standard cells in {synth_area:.1f} um2. Flops swapped to scan "
                     "flops, and cells of another size or threshold, are counted against the netlist.")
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

    failures = []
    if by_class:
        failures = power_sections(lines, level, final, synthesized, final_classes, power, kinds, tile_w,
                                  block_w, own_w, share_w, figures)

    text = "\n".join(lines)
    (out / "cell_breakdown.rst").write_text(text)
    print(text)
    unknown = [name for name, group in final_classes.items() if group[0] == "other"]
    if unknown:
        print(f"note: {len(unknown)} instances fit no class, such as {unknown[0]}")
    print(f"wrote {out / 'cell_breakdown.rst'}")
    if failures:
        for failure in failures:
            print(f"error: {failure}")
        print("FAIL cell-breakdown: the classes do not account for sign-off's power")
        return 1
    return 0


def power_sections(lines, level, final, synthesized, final_classes, power, kinds, tile_w, block_w, own_w, share_w,
                   figures):
    """Power by class and kind, and the causes of the added cells. Returns what failed."""
    failures = []
    groups = {name: power_class(*group, final.cells[name]) for name, group in final_classes.items()}
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, group in groups.items():
        watts = tile_w.get(name, power[name][1])
        split = kinds.get(name, (0.0, 0.0, 0.0)) if name not in tile_w else (0.0, 0.0, 0.0)
        for key in (group, (group[0], None)):
            entry = totals[key]
            entry[0] += 1
            entry[1] += watts
            for index, value in enumerate(split):
                entry[2 + index] += value

    # Every instance must fall in a class and every watt of the report in a row
    unclassed = [name for name, group in groups.items() if group[0] == "other" or group[1] == "unassigned"]
    if unclassed:
        failures.append(f"{len(unclassed)} instances fit no class or unit, such as {unclassed[0]}")
    stray = sum(watts for name, (_, watts) in power.items() if name not in final.cells)
    if stray > 1e-6 * block_w:
        failures.append(f"the power table gives {stray * 1e3:.4f} mW to rows that are not instances of the layout")
    class_sum = sum(entry[1] for key, entry in totals.items() if key[1] is None)
    if abs(class_sum - block_w) > max(5e-6, 1e-4 * block_w):
        failures.append(f"the classes sum to {class_sum * 1e3:.4f} mW, sign-off gives {block_w * 1e3:.4f} mW")
    kind_sum = [sum(entry[2 + index] for key, entry in totals.items() if key[1] is None) for index in range(3)]
    own_split = sum(kind_sum)
    if abs(own_split - own_w) > max(5e-6, 1e-3 * own_w):
        failures.append(f"internal, switching and leakage power sum to {own_split * 1e3:.4f} mW, "
                        f"sign-off gives the {'top' if level == 'top' else 'tile'}'s cells {own_w * 1e3:.4f} mW")
    for index, kind in enumerate(KINDS):
        figure = figures.get(f"{kind}_power_mw")
        own_only = level == "tile" or figures.get("macro_power_mw", 0) == 0
        if figure is not None and own_only and abs(kind_sum[index] * 1e3 - figure) > max(0.005, 1e-3 * figure):
            failures.append(f"{kind} power sums to {kind_sum[index] * 1e3:.4f} mW, sign-off's figure is {figure} mW")

    def values(name, detail):
        count, watts, internal, switching, leakage = totals[name, detail]
        shares = [f"{100 * watts / block_w:.2f}", f"{100 * watts / share_w:.2f}"]
        if level == "top":
            shares = [f"{100 * watts / block_w:.2f}", "" if name == "tiles" else f"{100 * watts / own_w:.2f}"]
        kind_columns = ["", "", ""] if name == "tiles" else [f"{value * 1e3:.3f}" for value in
                                                              (internal, switching, leakage)]
        return (count, f"{watts * 1e3:.3f}", *kind_columns, *shares)

    keys = {key for key in totals if key[1] is not None}
    rows = [(name, detail, *row) for name, detail, row in group_rows(keys, values, POWER_CLASSES)]
    kind_columns = [f"{value * 1e3:.3f}" for value in kind_sum]
    if level == "tile":
        rows.append(("tile", "all", len(final.cells), f"{block_w * 1e3:.3f}", *kind_columns, "100.00",
                     f"{100 * block_w / share_w:.2f}"))
        headings = ["class", "unit or cause", "cells", "power mW", "internal", "switching", "leakage", "% tile",
                    f"% block (x{TILE_COPIES})"]
    else:
        rows.append(("block", "all", len(final.cells), f"{block_w * 1e3:.3f}", *kind_columns, "100.00", ""))
        headings = ["class", "module or cause", "cells", "power mW", "internal", "switching", "leakage", "% block",
                    "% top cells"]
    lines += ["Power by class and kind", "=" * 23, ""]
    lines.append("Registers and combinational logic are the synthesized cells, and the clock class holds the "
                 "tree and the clock gates. Internal, switching and leakage power are in mW.")
    lines.append("")
    lines.append(table(headings, rows, "<<>>>>>>>"))
    lines.append("")
    lines.append("Sums: " + ", ".join(f"{kind} {value * 1e3:.3f} mW" for kind, value in zip(KINDS, kind_sum))
                 + f", classes {class_sum * 1e3:.3f} mW against sign-off's {block_w * 1e3:.3f} mW.")
    lines.append("")

    # Port buffers by the distance from the pin to the first register
    reach = defaultdict(lambda: [0, 0.0])
    for name, group in final_classes.items():
        if group[0] == "port buffers":
            entry = reach[group[1], port_buffer_reach(final, synthesized, name)]
            entry[0] += 1
            entry[1] += power[name][1]
    rows = [(direction, label, count, f"{watts * 1e3:.3f}") for (direction, label), (count, watts)
            in sorted(reach.items(), key=lambda item: (item[0][0], REACH_LABELS.index(item[0][1])))]
    lines += ["Port buffers by reach", "=" * 21, ""]
    lines.append("Each port buffer is followed through added repeaters to the first register of its path, "
                 "and the Manhattan distance from the pin to that register is binned.")
    lines.append("")
    lines.append(table(["buffer", "first register", "cells", "power mW"], rows, "<<>>"))
    lines.append("")

    # Added repeaters by the span of the net that each drives
    spans = defaultdict(lambda: [0, 0.0, 0])
    for name, group in final_classes.items():
        if group[0] in ("design repair", "setup repair") and group[1] != "remap*" and REPEATER.match(final.cells[name]):
            nets = final.outputs(name)
            span = max((span_of(final, net) for net in nets), default=0.0)
            fanout = sum(len(final.loads.get(net, [])) for net in nets)
            entry = spans[f"{group[0]}, {group[1]}", span_bin(span)]
            entry[0] += 1
            entry[1] += power[name][1]
            entry[2] += fanout
    rows = [(cause, label, count, f"{watts * 1e3:.3f}", f"{fanout / count:.1f}")
            for (cause, label), (count, watts, fanout)
            in sorted(spans.items(), key=lambda item: (item[0][0], SPAN_LABELS.index(item[0][1])))]
    lines += ["Repair repeaters by driven span", "=" * 31, ""]
    lines.append("The span is the half perimeter of the pins on the net that the repeater drives, "
                 "in the signed-off layout.")
    lines.append("")
    lines.append(table(["class and cause", "span", "cells", "power mW", "mean fanout"], rows, "<<>>>"))
    lines.append("")
    return failures


if __name__ == "__main__":
    sys.exit(main())
