#!/usr/bin/env bash
# ==============================================================================
# synth.sh : synthesis of one level with gatesyn
# ==============================================================================
#
# Usage: tools/synth.sh vxu_tile|vxu OUTDIR

set -euo pipefail

level=${1:?level (vxu_tile or vxu)}
outdir=${2:?output folder}
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

case $level in
  vxu_tile) design=$root/designs/vxu_tile.json ; blackbox=- ;;
  vxu)      design=$root/design.json           ; blackbox=vxu_tile ;;
  *)        echo "synth.sh: unknown level $level" >&2 ; exit 2 ;;
esac

mkdir -p "$outdir"
outdir=$(cd "$outdir" && pwd)
rm -rf "$outdir/stages" "$outdir/synth.v"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
python3 - "$design" "$root" "${SYNTH_PACKAGE:-}" > "$outdir/sources.txt" <<'EOF'
import json, os, sys
design, root, package = sys.argv[1:4]
for name in json.load(open(design))["files"]:
    if package and name == "rtl/vxu_pkg.sv":
        print(os.path.abspath(package))
    else:
        print(os.path.join(root, name))
EOF

# ------------------------------------------------------------------------------
# Slow-corner Liberty, unpacked at run time
# ------------------------------------------------------------------------------
mkdir -p "$outdir/lib"
: > "$outdir/liberty.txt"
for vt in ${SYNTH_VT:-RVT LVT}; do
  tag=${vt%VT}
  for group in SEQ INVBUF SIMPLE AO OA; do
    for packed in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib*; do
      plain=$outdir/lib/$(basename "${packed%.gz}")
      if [[ $packed == *.gz ]]; then
        gunzip -c "$packed" > "$plain"
      else
        cp "$packed" "$plain"
      fi
      echo "$plain" >> "$outdir/liberty.txt"
    done
  done
done

# The tile's own slow view, once the tile is laid out, times the top's paths
# into it. Before that the tile stays a black box without arcs.
tile_view=$root/build/vxu_tile/views/vxu_tile_SS.lib
if [[ $level == vxu && -f $tile_view ]]; then
  echo "$tile_view" >> "$outdir/liberty.txt"
  blackbox=-
fi

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
sdc=$root/constraints/${level}_func.sdc
synth_sdc=$root/constraints/${level}_synth.sdc
[[ -f $synth_sdc ]] || synth_sdc=-

cd "$outdir"
gatesyn "$root/tools/synth.tcl" "$level" "$outdir" "$sdc" \
  "$outdir/sources.txt" "$outdir/liberty.txt" "$blackbox" "$synth_sdc" 2>&1 | tee "$outdir/synth.log"

# gatesyn only warns of an SDC line that it cannot run (SDC-002), and a
# budget that it skips changes the netlist unseen
if grep -q "\[SDC-[0-9]*\]" "$outdir/synth.log"; then
  grep "\[SDC-[0-9]*\]" "$outdir/synth.log" >&2
  echo "synth.sh: gatesyn did not run every constraint" >&2
  exit 1
fi

cp "$sdc" "$outdir/synth.sdc"

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------
awk '
  $1 ~ /_ASAP7_75t_(R|L|SL)$/ {
    flavour = $1
    sub(/.*_ASAP7_75t_/, "", flavour)
    count[flavour]++
    total++
  }
  END {
    for (flavour in count) {
      printf "%-3s %7d cells  %5.1f%%\n", flavour, count[flavour], 100 * count[flavour] / total
    }
    printf "all %7d cells\n", total
  }
' "$outdir/synth.v" | sort | tee "$outdir/flavours.txt" | tee -a "$outdir/synth.log"
