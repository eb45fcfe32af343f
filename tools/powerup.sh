#!/bin/bash
# ==============================================================================
# powerup.sh : power-up stream bench runs with Poppy
# ==============================================================================

set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/own/powerup
bound2=
bound1=
replacements=()
limit=120

seeds=(3 11 17 29 42 58 61 77 83 96 104 127)
runs=(
  "case=a reset_edges=2"
  "case=a reset_edges=5"
  "case=b reset_edges=2"
  "case=c"
)

fail() {
  echo "error: $1"
  echo "FAIL powerup: the check could not run ($1)"
  exit 1
}

absolute() {
  realpath -m "$1"
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case $1 in
    --rtl)     rtl=$(absolute "$2"); shift 2 ;;
    --out)     out=$(absolute "$2"); shift 2 ;;
    --bound2)  bound2=$2; shift 2 ;;
    --bound1)  bound1=$2; shift 2 ;;
    --replace) [[ $2 == *=* ]] || fail "--replace takes FILE=COPY"
               replacements+=("${2%%=*}=$(absolute "${2#*=}")"); shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *)         fail "unknown option $1" ;;
  esac
done

[[ $bound2 =~ ^[0-9]+$ ]] || fail "--bound2 N is required"
[[ $bound1 =~ ^[0-9]+$ ]] || fail "--bound1 N is required"
[[ $limit =~ ^[1-9][0-9]*$ ]] || fail "--timeout takes seconds"
command -v poppy > /dev/null || fail "poppy is not on PATH"
[ -d "$rtl" ] || fail "$rtl is not a folder"
mkdir -p "$out" || fail "cannot make $out"
cd "$root" || fail "no project root"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The RTL instantiates the kit's clock gate, whose own model needs timing
# checks to drive its inputs, so the behavioural model stands in for it.
cell_model=$root/tb/cells/icg_model.v
bench=$root/tb/vxu_powerup_tb.sv
[ -f "$cell_model" ] || fail "$cell_model is missing"
[ -f "$bench" ] || fail "$bench is missing"

top=$(/usr/bin/python3 -c 'import json; print(json.load(open("design.json"))["top"])') ||
  fail "design.json cannot be read"
files=$(/usr/bin/python3 -c '
import json
print("\n".join(json.load(open("design.json"))["files"]))
') || fail "design.json has no file list"

list2=$out/files_alus2.f
list1=$out/files_alus1.f
echo "$cell_model" > "$list2"
package=
for name in $files; do
  file=$root/$name
  [ "${name#rtl/}" != "$name" ] && file=$rtl/${name#rtl/}
  for replacement in "${replacements[@]}"; do
    [ "${replacement%%=*}" = "$name" ] && file=${replacement#*=}
  done
  [ -f "$file" ] || fail "$file is missing"
  grep -q "localparam int ALUS_PER_LANE *=" "$file" && package=$file
  echo "$file" >> "$list2"
done
echo "$bench" >> "$list2"
[ -n "$package" ] || fail "no file sets ALUS_PER_LANE"

# One ALU a lane
mkdir -p "$out/alus1" || fail "cannot make $out/alus1"
package1=$out/alus1/$(basename "$package")
sed 's/\(localparam int ALUS_PER_LANE *= *\)[0-9]\+;/\11;/' "$package" > "$package1"
grep -q "localparam int ALUS_PER_LANE *= *1;" "$package1" || fail "ALUS_PER_LANE cannot be set to 1"
awk -v from="$package" -v to="$package1" '$0 == from { $0 = to } { print }' "$list2" > "$list1"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
declare -A worst
declare -A failures
declare -A missing
total=0
failed=0
start=$SECONDS

for alus in 2 1; do
  if [ $alus -eq 2 ]; then list=$list2; bound=$bound2; else list=$list1; bound=$bound1; fi
  for run in "${runs[@]}"; do
    key="alus=$alus $run"
    worst[$key]=-1
    failures[$key]=0
    missing[$key]=0
    for seed in "${seeds[@]}"; do
      name="alus$alus-$(echo "$run" | tr ' =' '_-')-seed$seed"
      log=$out/$name.log
      plusargs=$(printf '+%s ' $run "bound=$bound" "seed=$seed")
      timeout "$limit" poppy sim -f "$list" --top vxu_powerup_tb --timescale 1ps/1ps \
        --threads 1 --build-threads 1 \
        --two-state=random:"$seed" --two-state-module "$top" $plusargs > "$log" 2>&1
      status=$?
      total=$((total + 1))

      last=$(sed -n 's/^last wrong edge \(none\|[0-9]\+\),.*/\1/p' "$log" | tail -n 1)
      verdict=$(tail -n 1 "$log")
      if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" &&
         [ -n "$last" ]; then
        result=pass
      elif [ "$verdict" = "BENCH FAIL" ] && [ -n "$last" ]; then
        result=FAIL
      else
        result="FAIL (no result, exit $status)"
        last=
        missing[$key]=$((missing[$key] + 1))
      fi

      if [ -n "$last" ] && [ "$last" != none ] && [ "$last" -gt "${worst[$key]}" ]; then
        worst[$key]=$last
      fi
      if [ "$result" != pass ]; then
        failed=$((failed + 1))
        failures[$key]=$((failures[$key] + 1))
      fi
      printf '%-32s seed %-4s %-5s last wrong edge %s\n' "$key" "$seed" "$result" "${last:--}"
      if [ "$result" != pass ]; then
        grep -m 1 -i "^mismatch\|error" "$log" | sed 's/^/    /'
        echo "    log $log"
      fi
    done
  done
done

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
echo
printf '%-32s %-6s %-7s %-13s %s\n' "build and case" "bound" "failed" "worst edge" "least bound"
for alus in 2 1; do
  if [ $alus -eq 2 ]; then bound=$bound2; else bound=$bound1; fi
  for run in "${runs[@]}"; do
    key="alus=$alus $run"
    edge=${worst[$key]}
    if [ "$edge" -lt 0 ]; then edge=none; least=0; else least=$((edge + 1)); fi
    [ "${missing[$key]}" -gt 0 ] && { edge="${missing[$key]} no result"; least=-; }
    printf '%-32s %-6s %-7s %-13s %s\n' "$key" "$bound" "${failures[$key]}/${#seeds[@]}" "$edge" "$least"
  done
done
echo "rtl $rtl, $total runs in $((SECONDS - start)) s, logs in $out"

if [ $failed -eq 0 ]; then
  echo "PASS powerup: $total runs, no departing half wrong from edge $bound2 (2 ALUs) or $bound1 (1 ALU) on"
  exit 0
fi
echo "FAIL powerup: $failed of $total runs failed"
exit 1
