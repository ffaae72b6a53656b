#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

odb=""
netlist=""
link_odb=""
link_netlist=""
chains=""
link_chains=""
case_dir=""
out=""
seed=1
timeout_seconds=5400

while [ $# -gt 0 ]; do
  case "$1" in
    --odb)          odb="$2"; shift 2 ;;
    --netlist)      netlist="$2"; shift 2 ;;
    --link-odb)     link_odb="$2"; shift 2 ;;
    --link-netlist) link_netlist="$2"; shift 2 ;;
    --chains)       chains="$2"; shift 2 ;;
    --link-chains)  link_chains="$2"; shift 2 ;;
    --case)         case_dir="$2"; shift 2 ;;
    --out)          out="$2"; shift 2 ;;
    --seed)         seed="$2"; shift 2 ;;
    --timeout)      timeout_seconds="$2"; shift 2 ;;
    *)
      echo "run_scan_shift: unknown option $1" >&2
      echo "options: --odb FILE | --netlist FILE, --link-odb FILE | --link-netlist FILE, --chains FILE" >&2
      echo "         --link-chains FILE --case DIR --out DIR --seed N --timeout SECONDS" >&2
      exit 2
      ;;
  esac
done

level=""

fail() {
  echo "run_scan_shift: $*" >&2
  echo "SCAN SHIFT FAIL${level:+ $level}: $*"
  exit 1
}

need() {
  command -v "$1" > /dev/null || fail "$1 not found"
}

need python3
need iverilog
need vvp
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit="$FLOW_HOME/platforms/asap7/verilog"
[ -d "$kit/stdcell" ] || fail "no cell models in $kit/stdcell"
[ -n "$odb" ] || [ -n "$netlist" ] || fail "give the level as --odb FILE or --netlist FILE"
[ -z "$odb" ] || [ -z "$netlist" ] || fail "give --odb or --netlist, not both"

# NETLISTS
# A database gives its netlist without taps and other cells that have no signal pins.
write_netlist() {
  local database=$1 output=$2
  need openroad
  [ -f "$database" ] || fail "no database $database"
  mkdir -p "$(dirname "$output")"
  SCAN_SHIFT_ODB="$database" SCAN_SHIFT_NETLIST="$output" \
    timeout 1800 openroad -no_init -no_splash -exit -threads 1 tests/scan_shift/write_netlist.tcl \
    > "${output%.v}.log" 2>&1 || fail "openroad could not write $output, see ${output%.v}.log"
  [ -s "$output" ] || fail "openroad wrote no netlist to $output"
}

source_file=${odb:-$netlist}
[ -f "$source_file" ] || fail "no file $source_file"
out=${out:-build/ownsims/scan_shift/$(basename "$(dirname "$source_file")")}
mkdir -p "$out"
if [ -n "$odb" ]; then
  netlist="$out/$(basename "$odb" .odb).v"
  write_netlist "$odb" "$netlist"
fi

if grep -q "^module abaya_xch\b" "$netlist"; then
  level=abaya_xch
elif grep -q "^module xch_link\b" "$netlist"; then
  level=xch_link
else
  fail "$netlist holds neither abaya_xch nor xch_link"
fi

# The chain list stands beside the database. A netlist without one takes the level's list in build/.
if [ -z "$chains" ]; then
  chains=$(dirname "$source_file")/scan_chains.txt
  [ -n "$odb" ] || [ -f "$chains" ] || chains="build/$level/scan_chains.txt"
fi
[ -f "$chains" ] || fail "no chain list $chains"

link_args=()
if [ "$level" = abaya_xch ]; then
  [ -n "$link_odb" ] || [ -n "$link_netlist" ] || fail "the top needs --link-odb FILE or --link-netlist FILE"
  if [ -n "$link_odb" ]; then
    link_netlist="$out/xch_link_$(basename "$link_odb" .odb).v"
    write_netlist "$link_odb" "$link_netlist"
    link_chains=${link_chains:-$(dirname "$link_odb")/scan_chains.txt}
  fi
  [ -f "$link_netlist" ] || fail "no partition netlist $link_netlist"
  if [ -z "$link_chains" ]; then
    link_chains=$(dirname "$link_netlist")/scan_chains.txt
    [ -f "$link_chains" ] || link_chains="build/xch_link/scan_chains.txt"
  fi
  [ -f "$link_chains" ] || fail "no partition chain list $link_chains"
  link_args=(--link-netlist "$link_netlist" --link-chains "$link_chains"
             --link-instances "$(dirname "$link_chains")/instances.txt")
fi

# FAILURE CASE
# The case's edit is applied to a copy of the good netlist, so nothing large is kept in the case.
expect=""
if [ -n "$case_dir" ]; then
  [ -f "$case_dir/edit" ] || fail "no edit in $case_dir"
  [ -f "$case_dir/expect" ] || fail "no expected message in $case_dir"
  expect=$(cat "$case_dir/expect")
  python3 tests/scan_shift/scan_shift.py edit --level "$level" --netlist "$netlist" --chains "$chains" \
    --edit "$case_dir/edit" --output "$out/${level}_edited.v" --expect "$out/case_expect.txt" \
    || fail "the edit of $case_dir does not apply"
  netlist="$out/${level}_edited.v"
fi

# PATTERNS AND PROBES
python3 tests/scan_shift/scan_shift.py prepare --level "$level" --netlist "$netlist" --chains "$chains" \
  --instances "$(dirname "$chains")/instances.txt" "${link_args[@]}" --seed "$seed" --out "$out" \
  || fail "the chain list and the netlist could not be read"

# MODELS
# The kit's cell models carry a 10 ps precision and only the R flavour, so the bench reads
# copies at 1 ps, renamed for L and SL. Flop and latch outputs get a 10 ps delay behind an
# ideal clock tree, because at zero delay Icarus may update a flop before a later branch of
# the same tree has clocked its neighbour on the chain.
models="$out/models"
mkdir -p "$models"
design=()
for file in "$kit"/stdcell/asap7sc7p5t_*.v; do
  name=$(basename "$file" .v)
  for flavour in R L SL; do
    sed -E -e 's#`timescale 1ns/10ps#`timescale 1ns/1ps#' \
        -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
        "$file" > "$models/${name}_$flavour.v"
    design+=("$models/${name}_$flavour.v")
  done
done
grep -q "buf #(0.01) (QN, int_fwire_IQN)" "$models/asap7sc7p5t_SEQ_RVT_TT_220101_L.v" \
  || fail "the flop models of the kit have changed, see $kit/stdcell"

# The fakeram models hold no scan flops. Icarus rejects their specify blocks, which go.
if [ "$level" = abaya_xch ]; then
  for macro in fakeram_256x64 fakeram_256x128; do
    [ -f "$kit/$macro.v" ] || fail "no model $kit/$macro.v"
    sed '/^\s*specify/,/^\s*endspecify/d' "$kit/$macro.v" > "$models/$macro.v"
    design+=("$models/$macro.v")
  done
  design+=(macros/fakeregfile_128x64.v "$link_netlist")
fi
design+=("$netlist")

# BUILD
bench=(tests/scan_shift/scan_shift_driver.sv)
if [ "$level" = abaya_xch ]; then
  bench+=(tests/scan_shift/scan_shift_top_tb.sv)
else
  bench+=(tests/scan_shift/scan_shift_link_tb.sv)
fi
printf '%s\n' "${bench[@]}" "${design[@]}" > "$out/files.f"

start=$(date +%s)
timeout "$timeout_seconds" iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" -c "$out/files.f" \
  > "$out/build.log" 2>&1 \
  || { grep -E -i "error|sorry" "$out/build.log" | grep -v -E "ifnone|constant selects" \
         | sed "s/\[[0-9]*\]/[n]/g" | sort -u | head -20 || true
       fail "Icarus could not build the bench, see $out/build.log"; }
built=$(date +%s)

# SHIFT
rm -f "$out/outputs.txt" "$out/snapshot.txt"
log="$out/simulation.log"
if timeout "$timeout_seconds" vvp -n "$out/scan_shift.vvp" "+patterns=$out/patterns.mem" \
     "+outputs=$out/outputs.txt" "+snapshot=$out/snapshot.txt" > "$log" 2>&1; then
  code=0
else
  code=$?
fi
finished=$(date +%s)
rm -f "$out/scan_shift.vvp"
[ "$code" -ne 124 ] || fail "time-out after $timeout_seconds s, see $log"
[ "$code" -eq 0 ] || fail "the simulation stopped with code $code, see $log"
grep -q "^SCAN SHIFT BENCH DONE" "$log" || fail "the simulation did not finish, see $log"
[ -f "$out/outputs.txt" ] || fail "the simulation wrote no outputs"
[ -f "$out/snapshot.txt" ] || fail "the simulation read back no flops"
echo "build $((built - start)) s, simulation $((finished - built)) s"

# CHECK
report="$out/check.log"
if python3 tests/scan_shift/scan_shift.py check --out "$out" > "$report" 2>&1; then
  code=0
else
  code=$?
fi

# The case must fail on the edited chain alone, with the length that the edit leaves.
if [ -n "$case_dir" ]; then
  cat "$report"
  tag=$(sed -n 1p "$out/case_expect.txt")
  message=$(sed -n 2p "$out/case_expect.txt")
  others=$(grep "^FAIL " "$report" | grep -v -F -- "$tag" || true)
  grep -q "^SCAN SHIFT FAIL" "$report" && grep -q -E -- "$expect" "$report" && grep -q -F -- "$message" "$report" \
    && [ -z "$others" ] \
    || { echo "SCAN SHIFT FAIL $level: the case $case_dir did not fail with \"$message\" alone"; exit 1; }
  echo "run_scan_shift: the case $case_dir failed as expected"
  exit 0
fi

cat "$report"
if [ "$code" -ne 0 ] || ! tail -n 1 "$report" | grep -q "^SCAN SHIFT PASS"; then
  tail -n 1 "$report" | grep -q "^SCAN SHIFT FAIL" && exit 1
  fail "the check stopped, see $report"
fi
