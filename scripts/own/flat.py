#!/usr/bin/python3
# ==============================================================================
# flat.py : clock tree and timing of both levels linked flat
# ==============================================================================

import argparse
import json
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CORNERS = ["SS", "TT", "FF"]
MODES = {"func": "constraints/vxu_func.sdc", "shift": "constraints/vxu_shift.sdc"}
LIBRARIES = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
             "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
             "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]

INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0
PORT_SPREAD_PS = 45.0


class FlatError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def libraries(corner):
    found = []
    for vt in THRESHOLDS:
        for pattern in LIBRARIES:
            path = PLATFORM / "lib" / "NLDM" / ("asap7sc7p5t_" + pattern.format(vt=vt, corner=corner))
            if not path.exists():
                raise FlatError(f"Liberty {path} is missing")
            found.append(str(path))
    return found


def inputs(stage, out):
    """Netlists and, for the routed layout, each corner's parasitics."""
    if stage == "final":
        signoff = ROOT / "build" / "signoff"
        found = {"tile": signoff / "vxu_tile" / "layout" / "final.v", "top": signoff / "vxu" / "layout" / "final.v"}
        for corner in CORNERS:
            found[f"tile_{corner}"] = signoff / "vxu_tile" / "parasitics" / f"{corner}.spef"
            found[f"top_{corner}"] = signoff / "vxu" / "parasitics" / f"{corner}.spef"
        missing = [str(path.relative_to(ROOT)) for path in found.values() if not path.exists()]
        if missing:
            raise FlatError("no routed sign-off results yet: missing " + ", ".join(missing))
        return found
    # A preview on the placed netlists, without parasitics or a clock tree
    found = {}
    for level, name, def_file, lefs in (
            ("tile", "vxu_tile", "build/vxu_tile/place/vxu_tile_3_place.def", []),
            ("top", "vxu", "build/vxu/place/vxu_3_place.def", ["build/vxu_tile/views/vxu_tile.lef"])):
        netlist = out / f"{name}_placed.v"
        script = out / f"write_{name}.tcl"
        cell_lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        script.write_text(
            f"read_lef {PLATFORM / 'lef' / 'asap7_tech_1x_201209.lef'}\n"
            + "".join(f"read_lef {lef}\n" for lef in cell_lefs + [ROOT / lef for lef in lefs])
            + f"read_def {ROOT / def_file}\nwrite_verilog {netlist}\n")
        run_tool(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out / f"write_{name}.log", {}, 600)
        found[level] = netlist
    return found


def run_tool(command, log, environment, timeout):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT,
                                    env=os.environ | environment).returncode
        except subprocess.TimeoutExpired:
            raise FlatError(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
    if status != 0:
        raise FlatError(f"{Path(command[0]).name} exited with {status} (log {log})")


def timer_run(timer, script, found, stage, mode, corner, out, timeout):
    result = out / f"{script}_{mode}_{corner}.txt"
    result.unlink(missing_ok=True)
    environment = {
        "FLAT_LIBS": " ".join(libraries(corner)),
        "FLAT_TILE_NETLIST": str(found["tile"]),
        "FLAT_TOP_NETLIST": str(found["top"]),
        "FLAT_TOP_SPEF": str(found[f"top_{corner}"]) if stage == "final" else "",
        "FLAT_TILE_SPEF": str(found[f"tile_{corner}"]) if stage == "final" else "",
        "FLAT_SDC": str(ROOT / MODES[mode]),
        "FLAT_OUT": str(result),
    }
    run_tool([timer, "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / f"{script}.tcl")],
            out / f"{script}_{mode}_{corner}.log", environment, timeout)
    return read_results(result)


def read_results(path):
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or not lines[-1].startswith("END"):
        raise FlatError(f"{path} is missing or incomplete")
    return lines


# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
def clock_tree(lines):
    arrivals, port_cells = {}, set()
    for line in lines:
        words = line.split()
        if words[0] == "SINK":
            arrivals.setdefault(words[1], {})[words[3]] = float(words[2])
        elif words[0] == "PORTREG":
            port_cells.add(words[1])
        elif words[0] == "UNTIMED":
            raise FlatError(f"no clock arrives at {words[1]}")
        elif words[0] != "END":
            raise FlatError(f"cannot read '{line}'")
    if "none" in arrivals:
        raise FlatError(f"{len(arrivals['none'])} register clock pins have no clock, such as "
                        f"{next(iter(arrivals['none']))}")
    if not arrivals:
        raise FlatError("no register clock pins were found")

    failed = False
    print(f"{'clock':<8} {'flops':>6} {'in tiles':>8} {'min ps':>7} {'max ps':>7} {'skew ps':>8} "
          f"{'port regs':>9} {'port mean':>9} {'port spread':>11}")
    for clock, pins in sorted(arrivals.items()):
        values = list(pins.values())
        inside = sum(1 for pin in pins if pin.startswith("g_tile["))
        at_ports = [time for pin, time in pins.items() if pin.rsplit("/", 1)[0] in port_cells]
        mean = statistics.fmean(at_ports) if at_ports else float("nan")
        spread = max(abs(time - mean) for time in at_ports) if at_ports else float("nan")
        skew = max(values) - min(values)
        print(f"{clock:<8} {len(values):>6} {inside:>8} {min(values):>7.1f} {max(values):>7.1f} {skew:>8.1f} "
              f"{len(at_ports):>9} {mean:>9.1f} {spread:>11.1f}")
        worst = max(pins, key=pins.get)
        print(f"         latest flop {worst}")
        if max(values) > INSERTION_LIMIT_PS:
            print(f"error: {clock}: insertion delay {max(values):.1f} ps is over {INSERTION_LIMIT_PS:.0f} ps")
            failed = True
        if skew > SKEW_LIMIT_PS:
            print(f"error: {clock}: skew {skew:.1f} ps is over {SKEW_LIMIT_PS:.0f} ps")
            failed = True
        if at_ports and spread > PORT_SPREAD_PS:
            print(f"error: {clock}: port registers lie up to {spread:.1f} ps from their mean, "
                  f"over {PORT_SPREAD_PS:.0f} ps")
            failed = True
    return failed


# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
def level_figures(name):
    path = ROOT / "build" / "signoff" / name / "report.json"
    if not path.exists():
        return {}
    return json.loads(path.read_text()).get("figures", {})


def flat_timing(results):
    levels = {"top": level_figures("vxu"), "tile": level_figures("vxu_tile")}
    failed = False
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'flat ps':>8} {'into ps':>8} {'out ps':>8} "
          f"{'top ps':>8} {'tile ps':>8}  worst path across the boundary")
    for (mode, corner), lines in sorted(results.items()):
        paths = {}
        for line in lines:
            words = line.split()
            if words[0] == "PATH" and words[3] == "none":
                paths[words[1], words[2]] = None
            elif words[0] == "PATH" and len(words) == 6:
                paths[words[1], words[2]] = (float(words[3]), words[4], words[5])
            elif words[0] != "END":
                raise FlatError(f"cannot read '{line}'")
        for check in ("setup", "hold"):
            if (check, "all") not in paths or paths[check, "all"] is None:
                raise FlatError(f"{mode} {corner}: no {check} path was timed")
            own = [levels[level].get(f"{check}_slack_{mode}_{corner}_ns") for level in ("top", "tile")]
            crossing = [paths.get((check, group)) for group in ("into", "out_of")]
            worst = min((path for path in crossing if path), default=None, key=lambda path: path[0])

            def show(value):
                return f"{value:>8.1f}" if value is not None else f"{'-':>8}"

            print(f"{mode:<6} {corner:<6} {check:<6} {show(paths[check, 'all'][0])} "
                  f"{show(crossing[0][0] if crossing[0] else None)} {show(crossing[1][0] if crossing[1] else None)} "
                  f"{show(own[0] * 1e3 if own[0] is not None else None)} "
                  f"{show(own[1] * 1e3 if own[1] is not None else None)}  "
                  + (f"{worst[1]} -> {worst[2]}" if worst else "none"))
            if paths[check, "all"][0] < 0:
                failed = True
    if not levels["top"] or not levels["tile"]:
        print("note: a level has no sign-off report, so its own slack is not shown")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["clock-tree", "timing"])
    parser.add_argument("--stage", choices=["final", "placed"], default="final")
    parser.add_argument("--timer", default=os.environ.get("TIMER", "sta"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", default="build/own/flat")
    parser.add_argument("--results", help="judge the timer's results in this folder without running it")
    arguments = parser.parse_args()

    out = ROOT / arguments.out / arguments.stage
    out.mkdir(parents=True, exist_ok=True)
    title = "clock-tree" if arguments.check == "clock-tree" else "flat-timing"
    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    try:
        if arguments.results:
            folder = Path(arguments.results)
            if arguments.check == "clock-tree":
                failed = clock_tree(read_results(folder / "clock_tree_func_SS.txt"))
            else:
                failed = flat_timing({run: read_results(folder / f"flat_timing_{run[0]}_{run[1]}.txt") for run in runs})
        elif arguments.check == "clock-tree":
            found = inputs(arguments.stage, out)
            failed = clock_tree(timer_run(arguments.timer, "clock_tree", found, arguments.stage, "func", "SS", out,
                                          arguments.timeout))
        else:
            found = inputs(arguments.stage, out)
            with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                futures = {run: pool.submit(timer_run, arguments.timer, "flat_timing", found, arguments.stage,
                                            *run, out, arguments.timeout) for run in runs}
                results = {run: future.result() for run, future in futures.items()}
            failed = flat_timing(results)
    except (FlatError, OSError, ValueError) as error:
        print(f"error: {error}")
        print(f"FAIL {title}: the check could not run")
        return 1

    if arguments.stage != "final" and not arguments.results:
        print(f"FAIL {title}: preview on placed netlists without parasitics, which signs nothing off")
        return 1
    if arguments.check == "clock-tree":
        print(("FAIL" if failed else "PASS") + f" clock-tree: flat at SS, insertion at most {INSERTION_LIMIT_PS:.0f} ps, "
              f"skew at most {SKEW_LIMIT_PS:.0f} ps, port registers within {PORT_SPREAD_PS:.0f} ps of their mean")
    else:
        print(("FAIL" if failed else "PASS") + " flat-timing: setup and hold met flat in both modes at SS, TT and FF")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
