#!/usr/bin/python3
# ==============================================================================
# power_ratios.py : idle and two-tile power against full load
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TILES = 8
BUSY_TILES = 2
CORNER = "SS"
LIMITS_PCT = {"idle": 15.0, "two_tile": 40.0}
RUNS = {"workload": "test=workload", "idle": "test=idle", "two_tile": "test=two_tile"}

# Sign-off's own run gives full load, the power-only runs the other two
DEFAULTS = {
    ("top", "workload"): "build/signoff/vxu/report.json",
    ("tile", "workload"): "build/signoff/vxu_tile/report.json",
    ("top", "idle"): "build/own/power/vxu_idle/report.json",
    ("tile", "idle"): "build/own/power/vxu_tile_idle/report.json",
    ("top", "two_tile"): "build/own/power/vxu_two_tile/report.json",
    ("tile", "two_tile"): "build/own/power/vxu_tile_two_tile/report.json",
}


class PowerError(Exception):
    pass


def power_of(path, workload):
    """Total and macro power in mW, after checking the run and corner behind them."""
    if not path.exists():
        raise PowerError(f"{path} is missing")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("power")
    if check is None:
        raise PowerError(f"{path} has no power check")
    total = next((item for item in check.get("items", []) if item["name"] == "total"), None)
    if total is None or total.get("status") != "pass":
        raise PowerError(f"{path}: no total power ({total['text'] if total else check.get('status')})")
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total["text"])
    if not found:
        raise PowerError(f"{path}: cannot read '{total['text']}'")
    run, _, corner = found.groups()
    # The idle and two-tile runs are given as plusargs (+test=idle)
    if run.lstrip("+") != RUNS[workload]:
        raise PowerError(f"{path} was measured on the run {run}, not {RUNS[workload]}; "
                         "the configuration needs the [vars] workload entry")
    if corner != CORNER:
        raise PowerError(f"{path} was measured at {corner}, not {CORNER}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise PowerError(f"{path} has no power_mw figure")
    return float(figures["power_mw"]), float(figures.get("macro_power_mw", 0.0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", help="read LEVEL_WORKLOAD.json from this folder instead")
    arguments = parser.parse_args()

    power = {}
    try:
        for (level, workload), default in DEFAULTS.items():
            path = Path(arguments.dir) / f"{level}_{workload}.json" if arguments.dir else ROOT / default
            power[level, workload] = power_of(path, workload)
    except (PowerError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("FAIL power-ratios: the check could not run")
        return 1

    # The top's figure counts every tile copy at the tile's full-load run, so
    # the tile's own run under each workload takes its place. The tile run
    # measures tile 0, which is idle in the two-tile run, so the two busy
    # tiles are taken from the full-load run.
    own = {workload: power["top", workload][0] - power["top", workload][1] for workload in RUNS}
    tile = {workload: power["tile", workload][0] for workload in RUNS}
    total = {
        "workload": own["workload"] + TILES * tile["workload"],
        "idle": own["idle"] + TILES * tile["idle"],
        "two_tile": own["two_tile"] + BUSY_TILES * tile["workload"] + (TILES - BUSY_TILES) * tile["two_tile"],
    }

    print(f"{'workload':<10} {'top own mW':>11} {'tile mW':>9} {'block mW':>9} {'share %':>8} {'limit %':>8}")
    failed = False
    for workload in RUNS:
        share = 100.0 * total[workload] / total["workload"]
        limit = LIMITS_PCT.get(workload)
        print(f"{workload:<10} {own[workload]:>11.3f} {tile[workload]:>9.3f} {total[workload]:>9.3f} {share:>8.1f} "
              f"{'' if limit is None else f'{limit:.0f}':>8}")
        if limit is not None and share > limit:
            failed = True
    print(f"Corner {CORNER}. Tile power is tile 0's in each run; in the two-tile run the busy tiles "
          "take the full-load figure.")
    print(("FAIL" if failed else "PASS") + " power-ratios: idle at most 15% and two tiles at most 40% of full load")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
