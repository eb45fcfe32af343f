#!/usr/bin/python3
# ==============================================================================
# ir_sum.py : static drop of both levels at 1.25 times full load
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0
DROP = re.compile(r"^\s*([0-9.eE+-]+) %")


class DropError(Exception):
    pass


def rail_drops(path):
    """Drop of each supply net in percent of the supply, from a sign-off report."""
    if not path.exists():
        raise DropError(f"{path} is missing (no sign-off run of this level yet)")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise DropError(f"{path} has no ir check" + (" (it was not run)" if "ir" in report.get("not_run", []) else ""))
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        found = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise DropError(f"{path}: {item['name']} has no figure: {item.get('text', '')}")
        drops[net] = float(found.group(1))
    if not drops:
        figure = report.get("figures", {}).get("ir_drop_pct")
        if figure is None:
            raise DropError(f"{path}: the ir check gives neither rails nor ir_drop_pct ({check.get('status')})")
        drops["all"] = float(figure)
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", default="build/signoff/vxu/report.json")
    parser.add_argument("--tile-report", default="build/signoff/vxu_tile/report.json")
    arguments = parser.parse_args()

    try:
        top = rail_drops(ROOT / arguments.top_report)
        tile = rail_drops(ROOT / arguments.tile_report)
    except (DropError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("FAIL ir-sum: the check could not run")
        return 1

    # A level that gives only its worst rail stands for every rail
    rails = sorted(set(top) | set(tile) - {"all"}) or ["all"]
    failed = False
    print(f"{'rail':<8} {'top %':>7} {'tile %':>7} {'sum %':>7} {'x1.25 %':>8} {'limit %':>8}")
    for rail in rails:
        if rail not in top and "all" not in top or rail not in tile and "all" not in tile:
            print(f"error: {rail} is analysed at one level only")
            failed = True
            continue
        upper, lower = top.get(rail, top.get("all")), tile.get(rail, tile.get("all"))
        total = LOAD_FACTOR * (upper + lower)
        print(f"{rail:<8} {upper:>7.3f} {lower:>7.3f} {upper + lower:>7.3f} {total:>8.3f} {LIMIT_PCT:>8.1f}")
        if total > LIMIT_PCT:
            failed = True
    print("Drops are at full-load workload power and scale linearly with current.")
    print(("FAIL" if failed else "PASS") + f" ir-sum: top and tile drop at {LOAD_FACTOR} times full load, "
          f"at most {LIMIT_PCT:.0f}% per rail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
