#!/usr/bin/env bash
# ==============================================================================
# placed_netlist.sh : Verilog netlist of a placed database
# ==============================================================================
# Usage: tools/placed_netlist.sh DATABASE NETLIST
set -euo pipefail

database=$(readlink -f "${1:?database}")
netlist=${2:?netlist}
mkdir -p "$(dirname "$netlist")"
netlist=$(readlink -f "$(dirname "$netlist")")/$(basename "$netlist")

if [ ! -s "$database" ]; then
  echo "placed_netlist.sh: missing $database" >&2
  exit 1
fi

script=$(mktemp /tmp/placed_netlist.XXXXXX.tcl)
trap 'rm -f "$script"' EXIT
cat > "$script" <<TCL
read_db $database
write_verilog $netlist
TCL
/usr/local/bin/laypnr -exit "$script" > "$netlist.log" 2>&1
test -s "$netlist"
