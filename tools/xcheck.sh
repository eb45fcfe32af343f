#!/bin/bash
# ==============================================================================
# xcheck.sh : four-state bench runs with Poppy after reset
# ==============================================================================

set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/own/xcheck
replacements=()
tests=()
limit=300

while [ $# -gt 0 ]; do
  case $1 in
    --out)     out=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *)         tests+=("$1"); shift ;;
  esac
done

fail() {
  echo "error: $1"
  echo "FAIL xcheck: the check could not run"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
mkdir -p "$out" || fail "cannot make $out"
cd "$root" || fail "no project root"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The RTL instantiates the kit's clock gate, whose own model needs timing
# checks to drive its inputs, so the behavioural model stands in for it.
cell_model=tb/cells/icg_model.v
[ -f $cell_model ] || fail "$cell_model is missing"

files=$(/usr/bin/python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))
') || fail "design.json cannot be read"

plusargs=$(/usr/bin/python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))
') || fail "design.json has no bench runs"

list=$out/files.f
echo $cell_model > "$list"
for file in $files; do
  for replacement in "${replacements[@]}"; do
    [ "${replacement%%=*}" = "$file" ] && file=${replacement#*=}
  done
  [ -f "$file" ] || fail "$file is missing"
  echo "$file" >> "$list"
done

if [ ${#tests[@]} -eq 0 ]; then
  mapfile -t runs <<< "$plusargs"
else
  runs=()
  for test in "${tests[@]}"; do runs+=("+test=$test"); done
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log=$out/$name.log
  timeout "$limit" poppy sim -f "$list" --top vxu_tb --timescale 1ps/1ps --threads 1 --build-threads 1 $run +xcheck > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-24s pass\n' "$run"
  else
    printf '%-24s FAIL (exit %s, %s)\n' "$run" "$status" "$log"
    grep -m 3 -i "unknown\|error" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "PASS xcheck: ${#runs[@]} runs from X with no control output unknown after reset"
  exit 0
fi
echo "FAIL xcheck: $failed of ${#runs[@]} runs failed"
exit 1
