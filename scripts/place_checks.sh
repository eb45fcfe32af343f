#!/usr/bin/env bash
# ==============================================================================
# place_checks.sh : placed-design checks for continuous integration
# ==============================================================================
# Usage: place_checks.sh DEF SDC LOG [LEF ...] [-- LIB ...]
set -euo pipefail

export CHECK_DEF=$1
export CHECK_SDC=$2
log=$3
shift 3

lefs=()
libs=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    libs=("$@")
    break
  fi
  lefs+=("$1")
  shift
done
export CHECK_LEFS="${lefs[*]:-}"
export CHECK_LIBS="${libs[*]:-}"

for input in "$CHECK_DEF" "$CHECK_SDC"; do
  if [ ! -s "$input" ]; then
    echo "PLACE CHECKS FAIL: missing $input"
    exit 1
  fi
done

mkdir -p "$(dirname "$log")"
status=0
openroad -no_init -exit "$(dirname "$0")/place_checks.tcl" > "$log" 2>&1 || status=$?

# Messages raised while the SDC is read
sdc_messages=$(sed -n '/^SDC BEGIN$/,/^SDC END$/p' "$log" | grep -E 'WARNING|ERROR|Error' || true)
if ! grep -q '^SDC END$' "$log"; then
  echo "PLACE CHECKS FAIL: the SDC was not read to its end (see $log)"
  exit 1
fi
if [ -n "$sdc_messages" ]; then
  echo "$sdc_messages"
  echo "PLACE CHECKS FAIL: the SDC raised messages (see $log)"
  exit 1
fi

grep -E '^(FAIL|PLACE CHECKS)' "$log" || true
if [ $status -ne 0 ] || ! grep -q '^PLACE CHECKS PASS' "$log"; then
  exit 1
fi
