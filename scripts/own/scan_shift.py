#!/usr/bin/python3
# ==============================================================================
# scan_shift.py : scan shift simulation of one level
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]
THRESHOLDS = ["L", "SL"]
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)

LEVELS = {
    "tile": {"name": "vxu_tile", "def": "build/vxu_tile/place/vxu_tile_3_place.def", "lefs": []},
    "top": {"name": "vxu", "def": "build/vxu/place/vxu_3_place.def", "lefs": ["build/vxu_tile/views/vxu_tile.lef"]},
}

WRITE_NETLIST = """\
read_lef {tech}
foreach lef {{{lefs}}} {{ read_lef $lef }}
read_def {def_file}
write_verilog {netlist}
"""


class RunError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            raise RunError(f"{command[0]} timed out after {timeout} s (log {log})")
    if status != 0:
        raise RunError(f"{command[0]} exited with {status} (log {log})")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
def netlist_of(level, stage, out):
    """The routed netlist from sign-off, or one written from the placed DEF."""
    settings = LEVELS[level]
    if stage == "final":
        path = ROOT / "build" / "signoff" / settings["name"] / "layout" / "final.v"
        if not path.exists():
            raise RunError(f"no routed netlist of {settings['name']} yet ({path.relative_to(ROOT)} is missing)")
        return path
    def_file = ROOT / settings["def"]
    if not def_file.exists():
        raise RunError(f"no placed layout of {settings['name']} ({settings['def']} is missing)")
    lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [ROOT / lef for lef in settings["lefs"]]
    netlist = out / f"{settings['name']}_placed.v"
    script = out / f"write_{settings['name']}.tcl"
    script.write_text(WRITE_NETLIST.format(tech=PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
                                           lefs=" ".join(str(lef) for lef in lefs),
                                           def_file=def_file, netlist=netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out / f"write_{settings['name']}.log", 600)
    return netlist


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
def cell_models(out):
    """The kit's RVT models and the scan cells, copied for the other thresholds."""
    sources = [PLATFORM / "verilog" / "stdcell" / name for name in CELL_MODELS]
    sources.append(ROOT / "tb" / "scan" / "scan_cells.v")
    models = []
    for source in sources:
        if not source.exists():
            raise RunError(f"cell models {source} are missing")
        models.append(source)
        text = source.read_text()
        for vt in THRESHOLDS:
            copy = out / f"{source.stem}_{vt}.v"
            blocks = [block.group(0).replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}", 1)
                      for block in MODULE.finditer(text)]
            copy.write_text("\n\n".join(blocks) + "\n")
            models.append(copy)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--stage", choices=["final", "placed"], default="final")
    parser.add_argument("--tile-netlist", help="use this tile netlist")
    parser.add_argument("--top-netlist", help="use this top netlist")
    parser.add_argument("--out", default="build/own/scan")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    out = (ROOT / arguments.out / arguments.level).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        tile = Path(arguments.tile_netlist) if arguments.tile_netlist else netlist_of("tile", arguments.stage, out)
        netlists = [tile]
        if arguments.level == "top":
            top = Path(arguments.top_netlist) if arguments.top_netlist else netlist_of("top", arguments.stage, out)
            netlists.append(top)
        for netlist in netlists:
            if not netlist.exists():
                raise RunError(f"netlist {netlist} is missing")
            print(f"netlist: {netlist}")

        # Chain trace
        plusargs = out / "chains.args"
        trace = [sys.executable, str(ROOT / "scripts" / "own" / "scan_chains.py"), "--tile", str(tile),
                 "--plusargs", str(plusargs)]
        if arguments.level == "top":
            trace += ["--top", str(netlists[1])]
        result = subprocess.run(trace, capture_output=True, text=True, timeout=600)
        print(result.stdout, end="")
        if result.returncode != 0:
            raise RunError("the chain trace failed")

        # Build and shift
        models = cell_models(out)
        build = [
            "verilator", "--binary", "--timing", "-j", "3", "--threads", "1", "-Wno-fatal", "-Wno-lint",
            "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_tb",
            "--Mdir", str(out / "obj"), "-o", "scan_sim",
        ]
        if arguments.level == "top":
            # Kept as one module, the tile is converted once rather than for each copy
            config = out / "scan.vlt"
            config.write_text('`verilator_config\nno_inline -module "vxu_tile"\n')
            build += ["-DSCAN_TOP", str(config)]
        build += [str(path) for path in models + netlists] + [str(ROOT / "tb" / "scan" / "scan_tb.sv")]
        run(build, out / "build.log", arguments.timeout)
        args = plusargs.read_text().split()
        run([str(out / "obj" / "scan_sim"), "+verilator+rand+reset+2", "+verilator+seed+7"] + args,
            out / "shift.log", arguments.timeout)
    except (RunError, OSError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print(f"FAIL scan-shift {arguments.level}: the check could not run")
        return 1

    lines = (out / "shift.log").read_text().splitlines()
    chains = [line for line in lines if line.startswith("chain ")]
    for line in lines:
        if line.startswith(("chain ", "error")):
            print(line)
    expected = 41 if arguments.level == "top" else 4
    if "SCAN PASS" in lines and len(chains) == expected and all(line.endswith(": pass") for line in chains):
        print(f"PASS scan-shift {arguments.level}: {len(chains)} chains shift their lengths")
        return 0
    print(f"FAIL scan-shift {arguments.level}: {sum(not line.endswith(': pass') for line in chains)} of "
          f"{expected} chains failed or did not report ({len(chains)} reported)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
