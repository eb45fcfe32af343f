#!/usr/bin/python3
# ==============================================================================
# model_check.py : block timing model against the top's own timing
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARIES = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
             "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
             "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]

LIMIT_PS = 10.0

# Interfaces by port name, in the order of the table
INTERFACES = [
    ("stream inputs", r"stream_[ew]_in\["),
    ("stream outputs", r"stream_[ew]_out\["),
    ("instruction", r"instr_"),
    ("AXI4-Lite inputs", r"s_axi_(awvalid|awaddr|wvalid|wdata|wstrb|bready|arvalid|araddr|rready)"),
    ("AXI4-Lite outputs", r"s_axi_"),
    ("resets", r"(rst_n|axi_rst_n)$"),
    ("scan", r"scan_"),
]


class CheckError(Exception):
    pass


def interface(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return "other"


# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_groups(items, start=0):
    """Nested Liberty groups as (name, arguments, attributes, children)."""
    groups = []
    position = start
    while position < len(items):
        item = items[position]
        if item == "}":
            return groups, position + 1
        name = item
        if position + 1 < len(items) and items[position + 1] == "(":
            close = items.index(")", position + 2)
            arguments = [word.strip('"') for word in items[position + 2:close] if word != ","]
            position = close + 1
            if position < len(items) and items[position] == "{":
                children, position = parse_groups(items, position + 1)
                groups.append((name, arguments, children))
            else:
                if position < len(items) and items[position] == ";":
                    position += 1
                groups.append((name, arguments, None))
        elif position + 1 < len(items) and items[position + 1] == ":":
            end = position + 2
            while end < len(items) and items[end] != ";" and items[end] != "}":
                end += 1
            groups.append((name, [word.strip('"') for word in items[position + 2:end]], None))
            position = end + 1 if end < len(items) and items[end] == ";" else end
        else:
            position += 1
    return groups, position


def attribute(group, name):
    for child_name, arguments, children in group[2]:
        if child_name == name and children is None:
            return arguments[0] if arguments else None
    return None


def children(group, name):
    return [child for child in group[2] if child[0] == name and child[2] is not None]


def read_model(path):
    groups, _ = parse_groups(tokens(Path(path).read_text()))
    library = next((group for group in groups if group[0] == "library"), None)
    if library is None:
        raise CheckError(f"{path} holds no library")
    templates = {}
    for template in children(library, "lu_table_template"):
        axes = []
        for number in ("1", "2", "3"):
            variable = attribute(template, "variable_" + number)
            if variable is None:
                break
            index = next(arguments for name, arguments, nested in template[2] if name == "index_" + number)
            axes.append((variable, [float(value) for value in index[0].split(",")]))
        templates[template[1][0]] = axes
    cells = children(library, "cell")
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    for holder in [cells[0]] + children(cells[0], "bus"):
        for pin in children(holder, "pin"):
            pins[pin[1][0]] = pin
    return templates, pins


def table(group, templates):
    values = [[float(value) for value in row.split(",")] for row in
              next(arguments for name, arguments, nested in group[2] if name == "values")]
    template = group[1][0] if group[1] else "scalar"
    return templates.get(template, []), values


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(axes, values, point):
    """Value of a table of one or two axes at the point {variable: value}."""
    if not axes:
        return values[0][0]
    first = interpolate(axes[0][1], point[axes[0][0]])
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return row[first[0]] + (row[first[1]] - row[first[0]]) * first[2]
    second = interpolate(axes[1][1], point[axes[1][0]])

    def along(row):
        return values[row][second[0]] + (values[row][second[1]] - values[row][second[0]]) * second[2]
    return along(first[0]) + (along(first[1]) - along(first[0])) * first[2]


def model_figures(path, loads, derates):
    """{(port, figure, clock): ps} as the chip times the model: at zero slew,
    each output's load, and the cell delay derates on its delay arcs."""
    templates, pins = read_model(path)
    figures = {}
    for port, pin in pins.items():
        capacitance = float(attribute(pin, "capacitance") or 0.0)
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": capacitance + loads.get(port, 0.0)}
        for timing in children(pin, "timing"):
            clock = attribute(timing, "related_pin")
            kind = attribute(timing, "timing_type")
            if kind in ("setup_rising", "hold_rising"):
                figure = "setup" if kind == "setup_rising" else "hold"
                names, pick = ("rise_constraint", "fall_constraint"), max
            elif kind == "rising_edge":
                # Early times stand in the group with an sdf_cond, late ones in the other
                early = attribute(timing, "sdf_cond") is not None
                figure = "clock_out_min" if early else "clock_out_max"
                names, pick = ("cell_rise", "cell_fall"), (min if early else max)
            else:
                continue
            found = [lookup(*table(group, templates), point) for group in timing[2]
                     if group[0] in names and group[2] is not None]
            # The model's delay arcs are written without derates, which the
            # chip's timer applies to them as to any cell, while its checks
            # already hold the block's own.
            if kind == "rising_edge":
                found = [value * derates["early" if early else "late"] for value in found]
            if found:
                key = (port, figure, clock)
                value = pick(found)
                figures[key] = pick(figures[key], value) if key in figures else value
    return figures


def shift_model(source, target, port, figure, shift_ps):
    """Copies the model with every value of one port's figure moved by shift_ps."""
    kinds = {"setup": "setup_rising", "hold": "hold_rising"}
    if figure not in kinds:
        raise CheckError(f"only setup and hold arcs can be shifted, not {figure}")
    text = Path(source).read_text()
    start = text.find(f'pin("{port}")')
    if start < 0:
        raise CheckError(f"{source} has no pin {port}")
    arc = text.find(f"timing_type : {kinds[figure]};", start)
    following = text.find("pin(", start + 1)
    if arc < 0 or 0 <= following < arc:
        raise CheckError(f"pin {port} has no {figure} arc")
    ends = [text.find(group, arc) for group in ("timing()", "pin(", "bus(")]
    end = min([found for found in ends if found >= 0] or [len(text)])

    def moved(match):
        numbers = [f"{float(value) + shift_ps:g}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    body = re.sub(r'"(-?[\d.e+-]+(?:,-?[\d.e+-]+)*)"', moved, text[arc:end])
    Path(target).write_text(text[:arc] + body + text[end:])


# ------------------------------------------------------------------------------
# Top's own timing
# ------------------------------------------------------------------------------
LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.*\S)\s*$")


def path_blocks(text):
    """Each reported path as (port, side, lines)."""
    for section in text.split("=== ")[1:]:
        head, _, body = section.partition("\n")
        side, port = head.split(None, 1)
        for block in body.split("Startpoint:")[1:]:
            yield port, side, block


def path_figure(port, side, block):
    """(figure, clock, ps) of one path of the full clock expanded report."""
    kind = re.search(r"Path Type: (max|min)", block).group(1)
    rows = []
    for line in block.splitlines():
        found = LINE.match(line)
        if found:
            rows.append((float(found.group(1) or 0.0), float(found.group(2)), found.group(3)))
    arrival = next(index for index, row in enumerate(rows) if row[2] == "data arrival time")
    launch = next(row for row in rows[:arrival] if row[2].startswith("clock ") and "edge)" in row[2])
    if side == "to":
        clock = launch[2].split()[1]
        figure = "clock_out_max" if kind == "max" else "clock_out_min"
        return figure, clock, rows[arrival][1] - launch[1]
    external = next((row for row in rows[:arrival] if row[2] == "input external delay"), None)
    if external is None:
        raise CheckError(f"path from {port} has no input external delay")
    capture = rows[arrival + 1:]
    edge = next(row for row in capture if row[2].startswith("clock ") and "edge)" in row[2])
    clock = edge[2].split()[1]
    check = next((row for row in capture if row[2] in ("library setup time", "library hold time")), None)
    if check is None:
        return None
    stop = capture.index(check)
    # The last pin ahead of the check. Rows of the timer's own ("clock
    # network delay", "clock reconvergence pessimism") start with "clock";
    # an instance name may hold the word, as the register file's clock
    # gates do (u_clock_gate), and is a pin all the same.
    pin = next(row for row in reversed(capture[:stop]) if "(" in row[2] and not row[2].startswith("clock "))
    latency = pin[1] - edge[1]
    data = rows[arrival][1] - external[1]
    if kind == "max":
        return "setup", clock, data - latency - check[0]
    return "hold", clock, latency - data + check[0]


def timed_figures(reports):
    figures = {}
    for report in reports:
        for port, side, block in path_blocks(Path(report).read_text()):
            found = path_figure(port, side, block)
            if found is None:
                continue
            figure, clock, value = found
            key = (port, figure, clock)
            pick = min if figure == "clock_out_min" else max
            figures[key] = pick(figures[key], value) if key in figures else value
    return figures


def libraries(corner, tile_lib):
    found = []
    for vt in THRESHOLDS:
        for pattern in LIBRARIES:
            path = PLATFORM / "lib" / "NLDM" / ("asap7sc7p5t_" + pattern.format(vt=vt, corner=corner))
            if not path.exists():
                raise CheckError(f"Liberty {path} is missing")
            found.append(str(path))
    return found + [str(tile_lib)]


def time_top(corner, args, out):
    """Runs the timer in parts and returns the report files."""
    inputs = {"tile view": args.tile_views / f"vxu_tile_{corner}.lib", "netlist": args.netlist,
              "parasitics": args.spef_dir / f"vxu_{corner}.spef", "constraints": args.sdc}
    for name, path in inputs.items():
        if not Path(path).exists():
            raise CheckError(f"{name} {path} is missing")

    def part(index):
        report = out / f"timing_{corner}_{index}.rpt"
        log = out / f"timing_{corner}_{index}.log"
        environment = dict(os.environ,
                           CHECK_LIBS=" ".join(libraries(corner, inputs["tile view"])),
                           CHECK_NETLIST=str(args.netlist), CHECK_SPEF=str(inputs["parasitics"]),
                           CHECK_SDC=str(args.sdc), CHECK_PART=f"{index}/{args.parts}",
                           CHECK_REPORT=str(report))
        with open(log, "w") as handle:
            status = subprocess.run([args.timer, "-no_init", "-exit", str(HERE / "model_check.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=out).returncode
        if status != 0 or not report.exists():
            raise CheckError(f"the timer stopped at {corner} part {index} (see {log})")
        return report

    with ThreadPoolExecutor(max_workers=args.parts) as pool:
        return list(pool.map(part, range(args.parts)))


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def output_loads(sdc):
    """Port loads of the SDC's set_load lines, with port groups set by name."""
    text = Path(sdc).read_text()
    groups = {name: body.split() for name, body in
              re.findall(r"^set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M)}
    loads = {}
    for value, group, names in re.findall(
            r"^set_load\s+(\S+)\s+(?:\$(\w+)|\[get_ports\s+\{?([^}\n]*?)\}?\])\s*$", text, re.M):
        for name in (groups.get(group, []) if group else names.split()):
            loads[name] = float(value)
    return loads


def cell_derates(sdc):
    """Early and late cell delay derates of the SDC, 1.0 where none is set."""
    derates = {"early": 1.0, "late": 1.0}
    for side, value in re.findall(r"^set_timing_derate\s+-(early|late)\s+(\S+)\s+-cell_delay", Path(sdc).read_text(), re.M):
        derates[side] = float(value)
    return derates


def load_of(port, loads):
    for pattern, value in loads.items():
        if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port):
            return value
    return 0.0


def compare(model, timed):
    rows = []
    for key in sorted(set(model) | set(timed)):
        port, figure, clock = key
        rows.append((interface(port), figure, port, clock, model.get(key), timed.get(key)))
    return rows


def summarize(corner, rows, out):
    """Largest difference and port count by interface and figure, and the failures."""
    worst = {}
    counts = {}
    failures = []
    with open(out / f"ports_{corner}.tsv", "w") as handle:
        handle.write("interface\tfigure\tport\tclock\tmodel_ps\ttimed_ps\tdifference_ps\n")
        for name, figure, port, clock, model, timed in rows:
            if model is None or timed is None:
                failures.append(f"{corner} {port} {figure} ({clock}): "
                                + ("missing in the model" if model is None else "not timed at the top"))
                handle.write(f"{name}\t{figure}\t{port}\t{clock}\t{model}\t{timed}\t\n")
                continue
            difference = model - timed
            handle.write(f"{name}\t{figure}\t{port}\t{clock}\t{model:.2f}\t{timed:.2f}\t{difference:.2f}\n")
            key = (name, figure)
            counts[key] = counts.get(key, 0) + 1
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, port, model, timed)
            if abs(difference) > LIMIT_PS:
                failures.append(f"{corner} {port} {figure} ({clock}): model {model:.2f} ps, "
                                f"timed {timed:.2f} ps, {difference:+.2f} ps")
    return {key: value + (counts[key],) for key, value in worst.items()}, failures


def print_table(corner, worst):
    print(f"\n{corner}: largest difference by interface, model minus top (ps)")
    print(f"  {'interface':<18} {'figure':<14} {'ports':>5} {'model':>9} {'top':>9} {'diff':>7}  port")
    order = [name for name, _ in INTERFACES] + ["other"]
    for (name, figure), (difference, port, model, timed, count) in sorted(
            worst.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        print(f"  {name:<18} {figure:<14} {count:>5} {model:>9.2f} {timed:>9.2f} {difference:>+7.2f}  {port}")


def run(args):
    args.reports = args.reports or args.out
    for name in ("models", "tile_views", "netlist", "spef_dir", "sdc", "out", "reports"):
        setattr(args, name, getattr(args, name).resolve())
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    args.reports.mkdir(parents=True, exist_ok=True)
    loads = output_loads(args.sdc)
    derates = cell_derates(args.sdc)
    failed = False
    for corner in args.corners:
        if not (args.models / f"vxu_{corner}.lib").exists():
            raise CheckError(f"model {args.models / f'vxu_{corner}.lib'} is missing")

    # Both corners are timed side by side, each in parts
    reports = {corner: sorted(args.reports.glob(f"timing_{corner}_*.rpt")) if args.reuse else []
               for corner in args.corners}
    missing = [corner for corner in args.corners if not reports[corner]]
    with ThreadPoolExecutor(max_workers=max(1, len(missing))) as pool:
        for corner, found in zip(missing, pool.map(lambda corner: time_top(corner, args, args.reports), missing)):
            reports[corner] = found

    for corner in args.corners:
        model_path = args.models / f"vxu_{corner}.lib"
        timed = timed_figures(reports[corner])
        ports = {key[0] for key in timed}
        model = model_figures(model_path, {port: load_of(port, loads) for port in ports}, derates)
        if not timed or not model:
            raise CheckError(f"nothing to compare at {corner}: {len(model)} model arcs, {len(timed)} timed figures")
        worst, failures = summarize(corner, compare(model, timed), out)
        print_table(corner, worst)
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        if len(failures) > 20:
            print(f"FAIL ... and {len(failures) - 20} more at {corner} (see {out / f'ports_{corner}.tsv'})")
        failed = failed or bool(failures)
    print(f"\nmodel check: {'FAIL' if failed else 'PASS'} (limit {LIMIT_PS:g} ps)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("run", help="compare the models with the top's timing")
    check.add_argument("--corners", nargs="+", default=["SS", "FF"])
    check.add_argument("--models", type=Path, default=ROOT / "build" / "views" / "lib")
    check.add_argument("--tile-views", type=Path, default=ROOT / "build" / "views" / "lib")
    check.add_argument("--netlist", type=Path, default=ROOT / "build" / "views" / "verilog" / "vxu.v")
    check.add_argument("--spef-dir", type=Path, default=ROOT / "build" / "views" / "spef")
    check.add_argument("--sdc", type=Path, default=ROOT / "build" / "views_work" / "vxu_func_model.sdc")
    check.add_argument("--out", type=Path, default=ROOT / "build" / "own" / "model_check")
    check.add_argument("--parts", type=int, default=2)
    check.add_argument("--timer", default="sta")
    check.add_argument("--reports", type=Path, help="folder of the timing reports, --out by default")
    check.add_argument("--reuse", action="store_true", help="take the timing reports already in the folder")

    shift = commands.add_parser("shift", help="copy a model with one arc moved")
    shift.add_argument("--case", type=Path, required=True, help="file of corner, port, figure and ps")
    shift.add_argument("--models", type=Path, default=ROOT / "build" / "views" / "lib")
    shift.add_argument("--out", type=Path, required=True)

    args = parser.parse_args()
    try:
        if args.command == "shift":
            corner, port, figure, shift_ps = Path(args.case).read_text().split()
            args.out.mkdir(parents=True, exist_ok=True)
            for name in args.models.glob("vxu_*.lib"):
                if not name.name.startswith("vxu_tile"):
                    target = args.out / name.name
                    if name.name == f"vxu_{corner}.lib":
                        shift_model(name, target, port, figure, float(shift_ps))
                    else:
                        target.write_text(name.read_text())
            print(f"moved the {figure} arc of {port} at {corner} by {float(shift_ps):+g} ps")
            return 0
        return run(args)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
