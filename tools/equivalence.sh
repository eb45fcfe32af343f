#!/usr/bin/env bash
# ==============================================================================
# equivalence.sh : equivalence of a netlist and the RTL
# ==============================================================================
#
# Usage: tools/equivalence.sh vxu_tile|vxu NETLIST OUTDIR

set -euo pipefail

level=${1:?level (vxu_tile or vxu)}
netlist=$(readlink -f "${2:?netlist}")
outdir=${3:?output folder}
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

case $level in
  vxu_tile) design=$root/designs/vxu_tile.json ; clocks="'clk'" ;;
  vxu)      design=$root/design.json           ; clocks="'clk', 'axi_clk'" ;;
  *)        echo "equivalence.sh: unknown level $level" >&2 ; exit 2 ;;
esac

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input copied one level below.
mkdir -p "$outdir"
work=$(readlink -f "$outdir")
rm -rf "$work/in"
mkdir -p "$work/in/lib"
cd "$work"

# ------------------------------------------------------------------------------
# Slow-corner Liberty of every flavour the flow may use
# ------------------------------------------------------------------------------
libraries=()
for tag in R L SL; do
  for packed in "$platform"/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${tag}VT_SS_nldm_*.lib*; do
    plain=in/lib/$(basename "${packed%.gz}")
    if [[ $packed == *.gz ]]; then
      gunzip -c "$packed" > "$plain"
    else
      cp "$packed" "$plain"
    fi
    libraries+=("$plain")
  done
done
lib_words=()
for lib in "${libraries[@]}"; do
  lib_words+=(--lib "$lib")
done

# ------------------------------------------------------------------------------
# Reference from the RTL, without the scan outputs
# ------------------------------------------------------------------------------
mapfile -t sources < <(python3 -c '
import json, os, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(os.path.join(sys.argv[2], name))
' "$design" "$root")

box_words=()
if [[ $level == vxu ]]; then
  box_words=(--blackbox vxu_tile)
fi

gatesyn ref --top "$level" "${lib_words[@]}" "${box_words[@]}" --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v "${sources[@]}" 2>&1 | tee ref.log

# ------------------------------------------------------------------------------
# Netlist copy, without the scan outputs
# ------------------------------------------------------------------------------
# The scan outputs only carry the chains, which the RTL leaves at 0, so they
# become plain wires of the top module here.
python3 - "$netlist" "$level" in/net.v <<'EOF'
import re, sys
source, top, target = sys.argv[1:4]
text = open(source).read()
start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
if not start:
    sys.exit(f"equivalence.sh: no module {top} in {source}")
header_end = text.index(");", start.end())
ports = [port.strip() for port in text[start.end():header_end].split(",")]
ports = [port for port in ports if port != "scan_out"]
body_end = text.index("endmodule", header_end)
body = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[header_end:body_end], count=1)
text = text[:start.end()] + ", ".join(ports) + body + text[body_end:]
open(target, "w").write(text)
EOF

# ------------------------------------------------------------------------------
# Hints from synthesis
# ------------------------------------------------------------------------------
hints=""
for stages in "$(dirname "$netlist")/stages" "$root/build/$level/synth/stages"; do
  if [[ -f $stages/hints.lec ]]; then
    cp -r "$stages" in/stages
    hints="hints: ['in/stages']"
    break
  fi
done

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" in/ref.findings; then
  golden_x=dont_care
fi

ignored=$(grep -oE "^\s*(TAPCELL|FILLER|DECAP)\w*" in/net.v | sort -u | sed "s/^\s*/'/; s/$/'/" | paste -sd, - || true)

lib_list=$(printf "'%s', " "${libraries[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [${lib_list%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  # The pulse guard takes a single clock, so it is off at the top. Glitches and
  # the paths between clk and axi_clk are left to timing and sign-off.
  if [[ $level == vxu ]]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  if [[ -n $ignored ]]; then
    echo "ignored_cells: [$ignored]"
  fi
  if [[ -n $hints ]]; then
    echo "$hints"
  fi
  echo "threads: 3"
  echo "budget_wall_s: ${EQCHECK_WALL_S:-3600}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -20 eqcheck.out
case $status in
  0) echo "equivalence.sh: $level netlist equals the RTL" ;;
  1) echo "equivalence.sh: $level netlist differs from the RTL" ;;
  *) echo "equivalence.sh: no proof for $level (exit $status)" ;;
esac
exit $status
