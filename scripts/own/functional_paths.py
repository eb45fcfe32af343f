#!/usr/bin/python3
# ==============================================================================
# functional_paths.py : worst functional paths, per level and flat
# ==============================================================================

import argparse
import json
import math
import os
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import flat

HERE = Path(__file__).resolve().parent
LEVELS = ["flat", "top", "tile"]
CHECKS = {"setup": "SS", "hold": "FF"}
GROUPS = {"all": "all paths", "no_scan_start": "no scan start", "functional": "functional"}
SDC = {"tile": "constraints/vxu_tile_func.sdc", "top": "constraints/vxu_func.sdc", "flat": "constraints/vxu_func.sdc"}
DESIGNS = {"tile": "vxu_tile", "top": "vxu"}
MACRO_ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}


class PathsError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def inputs(root):
    """Sign-off's netlists, databases and parasitics of both levels, and the tile's views."""
    signoff = root / "build" / "signoff"
    found = {}
    for level, name in DESIGNS.items():
        found[level] = signoff / name / "layout" / "final.v"
        found[f"{level}_db"] = signoff / name / "layout" / "final.odb"
    for corner in CHECKS.values():
        found[f"tile_{corner}"] = signoff / "vxu_tile" / "parasitics" / f"{corner}.spef"
        found[f"top_{corner}"] = signoff / "vxu" / "parasitics" / f"{corner}.spef"

    # The top alone links the tile views that sign-off's top run names
    configuration = root / "signoff" / "vxu.toml"
    macros = [macro for macro in tomllib.loads(configuration.read_text()).get("macro", [])
              if macro.get("name") == "vxu_tile"]
    if len(macros) != 1:
        raise PathsError(f"{configuration} does not name the vxu_tile views exactly once")
    for corner in CHECKS.values():
        view = macros[0].get("lib", {}).get(MACRO_ROLES[corner])
        if not view:
            raise PathsError(f"{configuration} names no {MACRO_ROLES[corner]} view of vxu_tile")
        found[f"view_{corner}"] = root / view

    for level, sdc in SDC.items():
        found[f"sdc_{level}"] = root / sdc
    missing = [str(path) for path in found.values() if not path.exists()]
    if missing:
        raise PathsError("missing " + ", ".join(missing))
    return found


def timer_run(timers, found, level, check, out, timeout):
    corner = CHECKS[check]
    result = out / f"paths_{level}_{check}.txt"
    result.unlink(missing_ok=True)
    libraries = flat.libraries(corner) + ([str(found[f"view_{corner}"])] if level == "top" else [])
    environment = {
        "PATHS_LEVEL": level,
        "PATHS_CHECK": check,
        "PATHS_OUT": str(result),
        "FLAT_LIBS": " ".join(libraries),
        "FLAT_TILE_NETLIST": str(found["tile"]),
        "FLAT_TOP_NETLIST": str(found["top"]),
        "FLAT_TILE_SPEF": str(found[f"tile_{corner}"]),
        "FLAT_TOP_SPEF": str(found[f"top_{corner}"]),
        "FLAT_SDC": str(found[f"sdc_{level}"]),
    }
    if level != "flat":
        environment["PATHS_DB"] = str(found[f"{level}_db"])
        environment["PATHS_SPEF"] = str(found[f"{level}_{corner}"])
    timer = timers[0] if level == "flat" else timers[1]
    try:
        flat.run_tool([timer, "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "functional_paths.tcl")],
                      out / f"paths_{level}_{check}.log", environment, timeout)
    except flat.FlatError as error:
        raise PathsError(str(error))
    return read_results(result)


def read_results(path):
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or lines[-1] != "END":
        raise PathsError(f"{path} is missing or incomplete")
    return lines


def signoff_slack(root, level, check):
    """Sign-off's own worst slack of a level in ps, or None."""
    if level not in DESIGNS:
        return None
    path = root / "build" / "signoff" / DESIGNS[level] / "report.json"
    if not path.exists():
        return None
    value = json.loads(path.read_text()).get("figures", {}).get(f"{check}_slack_func_{CHECKS[check]}_ns")
    return value * 1e3 if value is not None else None


def commit(root):
    try:
        return subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
def parse(level, check, lines):
    """The scan pin counts and the worst path of each group."""
    counts, paths = None, {}
    for line in lines[:-1]:
        words = line.split()
        try:
            if words[0] == "SCAN" and len(words) == 6 and counts is None:
                counts = [int(word) for word in words[1:]]
            elif words[0] == "PATH" and words[1:4] == [check, words[2], "none"] and words[2] in GROUPS:
                raise PathsError(f"{level} {check}: no path in the group {GROUPS[words[2]]}")
            elif words[0] == "PATH" and len(words) == 6 and words[1] == check and words[2] in GROUPS \
                    and words[2] not in paths and math.isfinite(float(words[3])):
                paths[words[2]] = (float(words[3]), words[4], words[5])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise PathsError(f"{level} {check}: cannot read '{line}'")

    if counts is None:
        raise PathsError(f"{level} {check}: no scan pin counts")
    missing = [GROUPS[group] for group in GROUPS if group not in paths]
    if missing:
        raise PathsError(f"{level} {check}: no result for " + ", ".join(missing))

    # Every level has scan ports and scan flops, and the top alone sees them
    # only as the tiles' scan pins.
    starts, flop_pins, model_pins, outputs, registers = counts
    if starts == 0 or outputs == 0 or registers == 0:
        raise PathsError(f"{level} {check}: no scan ports or registers were found")
    if level != "top" and flop_pins == 0:
        raise PathsError(f"{level} {check}: no scan flop pins were found")
    if level == "top" and model_pins == 0:
        raise PathsError(f"{level} {check}: no scan pins of the tiles were found")
    return counts, paths


def report(results, root):
    lines = [f"Worst functional-mode paths of {root} at commit {commit(root)}", ""]
    lines.append(f"{'level':<5} {'check':<5} {'corner':<6} {'paths':<14} {'slack ps':>9} {'sign-off ps':>11}  "
                 "startpoint -> endpoint")
    for level in LEVELS:
        for check, corner in CHECKS.items():
            counts, paths = results[level, check]
            own = signoff_slack(root, level, check)
            for group, label in GROUPS.items():
                slack, start, end = paths[group]
                shown = f"{own:>11.2f}" if own is not None and group == "all" else f"{'-':>11}"
                lines.append(f"{level:<5} {check:<5} {corner:<6} {label:<14} {slack:>9.2f} {shown}  {start} -> {end}")
    lines.append("")
    lines.append(f"{'level':<5} {'check':<5} {'scan ports':>10} {'SI/SE pins':>10} {'tile pins':>9} "
                 f"{'scan outs':>9} {'registers':>9}")
    for level in LEVELS:
        for check in CHECKS:
            counts = results[level, check][0]
            lines.append(f"{level:<5} {check:<5} " + " ".join(f"{count:>{width}}" for count, width in
                                                             zip(counts, (10, 10, 9, 9, 9))))
    lines.append("")
    lines.append("No scan start leaves out paths from scan_in and scan_en. Functional also leaves out paths that")
    lines.append("end on an SI or SE pin, on a tile's scan input at the top alone, or on a scan_out port.")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(flat.ROOT), help="repository whose build/signoff results are timed")
    parser.add_argument("--timer", default=os.environ.get("TIMER", "sta"), help="times the flat design")
    parser.add_argument("--level-timer", default="openroad", help="times each level alone from its database")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/own/functional", help="folder, relative to the root")
    parser.add_argument("--results", help="read the timer's results in this folder without running it")
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    out = root / arguments.out
    runs = [(level, check) for level in LEVELS for check in CHECKS]
    try:
        out.mkdir(parents=True, exist_ok=True)
        if arguments.results:
            folder = Path(arguments.results)
            raw = {run: read_results(folder / f"paths_{run[0]}_{run[1]}.txt") for run in runs}
        else:
            found = inputs(root)
            with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                timers = (arguments.timer, arguments.level_timer)
                futures = {run: pool.submit(timer_run, timers, found, *run, out, arguments.timeout)
                           for run in runs}
                raw = {run: future.result() for run, future in futures.items()}
        results = {run: parse(*run, lines) for run, lines in raw.items()}
        lines = report(results, root)
        (out / "functional_paths.txt").write_text("\n".join(lines) + "\n")
    except (PathsError, flat.FlatError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        print("FAIL functional-paths: the report could not be made")
        return 1

    print("\n".join(lines))
    print(f"DONE functional-paths: {out / 'functional_paths.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
