#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_root="."
case_dir=""
out="build/ownsims/fourstate"
timeout_seconds=600

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl-root) rtl_root="$2"; shift 2 ;;
    --case)     case_dir="$2"; shift 2 ;;
    --out)      out="$2"; shift 2 ;;
    --timeout)  timeout_seconds="$2"; shift 2 ;;
    *)
      echo "run_fourstate: unknown option $1" >&2
      echo "options: --rtl-root DIR --case DIR --out DIR --timeout SECONDS" >&2
      exit 2
      ;;
  esac
done

fail() {
  echo "run_fourstate: FAIL: $*" >&2
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out"

# DESIGN FILES
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/abaya_xch.json"))["files"]))')
[ ${#design[@]} -gt 0 ] || fail "designs/abaya_xch.json lists no files"
for i in "${!design[@]}"; do
  design[$i]="$rtl_root/${design[$i]}"
  [ -f "${design[$i]}" ] || fail "no RTL file ${design[$i]}"
done

# MODELS
# Icarus rejects the edge path without a data source in the specify block of the kit's
# fakeram models, so the bench reads copies without their specify blocks, made here.
models=()
while read -r line; do
  [ -n "$line" ] || continue
  file=$(FILE="$line" python3 -c 'import os; print(os.path.expandvars(os.environ["FILE"]))')
  [ -f "$file" ] || fail "no model $file"
  case "$(basename "$file")" in
    fakeram_*.v)
      sed '/^\s*specify/,/^\s*endspecify/d' "$file" > "$out/$(basename "$file")"
      file="$out/$(basename "$file")"
      ;;
  esac
  models+=("$file")
done < tests/fourstate/models.f

bench=(tests/fourstate/fourstate_phy.sv tests/fourstate/fourstate_tb.sv)
printf '%s\n' "${bench[@]}" "${design[@]}" "${models[@]}" > "$out/files.f"

# FAILURE CASE
plusargs=()
expect=""
if [ -n "$case_dir" ]; then
  [ -f "$case_dir/plusargs" ] || fail "no plusargs in $case_dir"
  [ -f "$case_dir/expect" ] || fail "no expected message in $case_dir"
  read -r -a plusargs < "$case_dir/plusargs"
  expect=$(cat "$case_dir/expect")
fi

# BUILD AND RUN
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb -c "$out/files.f" > "$out/build.log" 2>&1 \
  || { grep -E -i "error|sorry" "$out/build.log" | grep -v -E "ifnone|constant selects" \
         | sed "s/\[[0-9]*\]/[n]/g" | sort -u | head -20 || true
       fail "Icarus could not build the bench, see $out/build.log"; }

log="$out/fourstate.log"
if timeout "$timeout_seconds" vvp -n "$out/fourstate.vvp" "${plusargs[@]}" > "$log" 2>&1; then
  code=0
else
  code=$?
fi
[ "$code" -ne 124 ] || fail "time-out after $timeout_seconds s, see $log"

if [ -n "$case_dir" ]; then
  grep -q "^FOURSTATE FAIL" "$log" && grep -q -- "$expect" "$log" \
    || fail "the failure case $case_dir did not fail with \"$expect\", see $log"
  grep -m 5 "ERROR" "$log" | sed 's/^/  /'
  echo "run_fourstate: failure case $case_dir failed as expected"
else
  grep "^FIGURE" "$log" || true
  if ! grep -q "^FOURSTATE PASS" "$log"; then
    grep -m 20 "ERROR" "$log" | sed 's/^/  /' || true
    fail "see $log"
  fi
  echo "run_fourstate: PASS"
fi
