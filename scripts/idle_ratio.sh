#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

top_netlist=""
link_netlist=""
top_spef=""
link_spef=""
case_dir=""
out="build/ownchecks/idle_ratio"
build=""
threads=3
timeout_seconds=3600
limit_pct=15

while [ $# -gt 0 ]; do
  case "$1" in
    --top-netlist)  top_netlist="$2"; shift 2 ;;
    --link-netlist) link_netlist="$2"; shift 2 ;;
    --top-spef)     top_spef="$2"; shift 2 ;;
    --link-spef)    link_spef="$2"; shift 2 ;;
    --case)         case_dir="$2"; shift 2 ;;
    --out)          out="$2"; shift 2 ;;
    --build)        build="$2"; shift 2 ;;
    --threads)      threads="$2"; shift 2 ;;
    --timeout)      timeout_seconds="$2"; shift 2 ;;
    *)
      echo "idle_ratio: unknown option $1" >&2
      echo "options: --top-netlist FILE --link-netlist FILE --top-spef FILE --link-spef FILE" >&2
      echo "         --case DIR --out DIR --build DIR --threads N --timeout SECONDS" >&2
      exit 2
      ;;
  esac
done

fail() {
  echo "idle_ratio: FAIL: $*" >&2
  exit 1
}

need() {
  command -v "$1" > /dev/null || fail "$1 not found"
}

need yosys
need verilator
need sta
need python3
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform="$FLOW_HOME/platforms/asap7"
for file in "$top_netlist" "$link_netlist" "$top_spef" "$link_spef"; do
  [ -n "$file" ] || fail "give --top-netlist, --link-netlist, --top-spef and --link-spef"
  [ -f "$file" ] || fail "no file $file"
done
[ -n "$build" ] || build="$out/build"
models="$build/models"
mkdir -p "$out" "$models"

# The simulator is built once for a pair of netlists and shared with the failure case, one build at a time.
exec 9> "$build/lock"
flock 9

# FAILURE CASE
# A case gives plusargs for the traced idle run, which the harness turns into a fault over the window.
case_args=""
expect=""
if [ -n "$case_dir" ]; then
  [ -f "$case_dir/plusargs" ] || fail "no plusargs in $case_dir"
  [ -f "$case_dir/expect" ] || fail "no expected message in $case_dir"
  case_args=$(cat "$case_dir/plusargs")
  expect=$(cat "$case_dir/expect")
fi

# CELL MODELS
# The cells' functions are taken from their Liberty, which is the same at every corner. Yosys leaves
# out the integrated clock gate, whose model is written here, and the physical cells, which get empty
# modules.
libs=()
for vt in RVT LVT SLVT; do
  lib_dir="$platform/lib/NLDM"
  for group in AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 \
               SIMPLE_${vt}_TT_nldm_211120 SEQ_${vt}_TT_nldm_220123; do
    file=$(ls "$lib_dir"/asap7sc7p5t_${group}.lib* 2> /dev/null | head -n 1)
    [ -n "$file" ] || fail "no Liberty for $group in $lib_dir"
    plain="$models/$(basename "${file%.gz}")"
    [ -f "$plain" ] || zcat -f "$file" > "$plain"
    libs+=("$plain")
  done
done
yosys -q -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $models/cells.v.new" \
  > "$models/yosys.log" 2>&1 || fail "Yosys could not read the cell Liberty, see $models/yosys.log"
keep_if_same() {
  if cmp -s "$1.new" "$1"; then rm "$1.new"; else mv "$1.new" "$1"; fi
}
keep_if_same "$models/cells.v"

python3 - "$models" "$top_netlist" "$link_netlist" <<'EOF'
import re
import sys

models, *netlists = sys.argv[1:]
known = set(re.findall(r"^module (\S+)\(", open(models + "/cells.v").read(), re.M))
known |= {"xch_link", "abaya_xch", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"}
used = {}
for netlist in netlists:
    for master, connections in re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(([^;]*)\);", open(netlist).read(), re.M):
        if master not in ("module", "input", "output", "wire", "assign"):
            used.setdefault(master, set()).add(bool(connections.strip()))
extra = []
for master, connected in sorted(used.items()):
    if master in known:
        continue
    if master.startswith("ICG"):
        extra.append("module %s (output GCLK, input ENA, input SE, input CLK);\n"
                     "  reg enable_latched;\n"
                     "  always_latch if (!CLK) enable_latched = ENA | SE | idle_ratio_harness.gates_open;\n"
                     "  assign GCLK = CLK & enable_latched;\n"
                     "endmodule\n" % master)
    elif True in connected:
        sys.exit("idle_ratio: FAIL: no model for %s, which has connections" % master)
    else:
        extra.append("module %s ();\nendmodule\n" % master)
open(models + "/extra_cells.v.new", "w").write("\n".join(extra))
EOF
keep_if_same "$models/extra_cells.v"

# The kit's fakeram models OR a write into the old word. The copies here write the word as the
# macro does, so that the bench's reads match its model.
for ram in fakeram_256x64 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$platform/verilog/$ram.v" > "$models/$ram.v.new"
  grep -q "mem\[addr_in\] <= wd_in;" "$models/$ram.v.new" || fail "the write in $platform/verilog/$ram.v has changed"
  keep_if_same "$models/$ram.v"
done

# BENCH
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("designs/abaya_xch.json"))["bench"]["files"]))')
[ ${#bench[@]} -gt 0 ] || fail "designs/abaya_xch.json lists no bench files"
period_ns=$(python3 -c 'import json; print(json.load(open("designs/abaya_xch.json"))["clocks"][0]["period_ns"])')
run_args() {
  python3 - "$1" <<'EOF'
import json
import sys

runs = json.load(open("designs/abaya_xch.json"))["bench"]["plusargs"]
found = [run for run in runs if ("+test=" + sys.argv[1]) in run.split()]
if len(found) != 1:
    sys.exit("idle_ratio: FAIL: designs/abaya_xch.json has %d runs with +test=%s" % (len(found), sys.argv[1]))
print(found[0])
EOF
}
idle_args=$(run_args idle)
workload_args=$(run_args workload)

# BUILD
build_log="$build/build.log"
simulator="$build/obj/idle_ratio_sim"
files=(tests/idle_ratio/idle_ratio.vlt tests/idle_ratio/idle_ratio_harness.sv "${bench[@]}" "$top_netlist" "$link_netlist"
       "$models/cells.v" "$models/extra_cells.v" "$models/fakeram_256x64.v" "$models/fakeram_256x128.v"
       macros/fakeregfile_128x64.v)
# Cell instances are named like _1234_, and Verilator traces no signal under such a name unless told.
options=(--binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb
         --top-module idle_ratio_harness)
printf '%s\n' "${options[*]}" "${files[@]}" > "$build/files.f.new"
keep_if_same "$build/files.f"
stale=0
[ -x "$simulator" ] || stale=1
mapfile -t included < <(python3 -c 'import glob, json; print("\n".join(f for d in json.load(open("designs/abaya_xch.json"))["bench"]["inc"] for f in sorted(glob.glob(d + "/*"))))')
for file in "$build/files.f" "${files[@]}" "${included[@]}"; do
  [ "$file" -nt "$simulator" ] && stale=1
done
if [ "$stale" -eq 1 ]; then
  rm -rf "$build/obj"
  if ! verilator "${options[@]}" -j "$threads" --build-jobs "$threads" -Mdir "$build/obj" -o idle_ratio_sim \
       "${files[@]}" > "$build_log" 2>&1; then
    grep -m 20 "%Error" "$build_log" || true
    fail "Verilator could not build the netlist bench, see $build_log"
  fi
fi
flock -u 9

# RUNS
# Each run goes twice from the same build: once whole, which must pass and gives the window, and once
# traced over the window alone.
window() {
  local name=$1 args=$2 figure=$3 fault=$4
  local log="$out/$name.log"
  # shellcheck disable=SC2086
  timeout "$timeout_seconds" "$simulator" $args "+period_ns=$period_ns" > "$log" 2>&1 \
    || fail "the $name run stopped or timed out, see $log"
  grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" || fail "the $name run on the netlist did not pass, see $log"
  local from to
  from=$(sed -n "s/^FIGURE ${figure}_start_ns //p" "$log")
  to=$(sed -n "s/^FIGURE ${figure}_end_ns //p" "$log")
  [ -n "$from" ] && [ -n "$to" ] || fail "the $name run printed no ${figure}_start_ns and ${figure}_end_ns, see $log"
  # shellcheck disable=SC2086
  timeout "$timeout_seconds" "$simulator" $args "+period_ns=$period_ns" \
    "+trace_from_ns=$from" "+trace_to_ns=$to" "+trace_file=$out/$name.vcd" $fault > "$out/${name}_trace.log" 2>&1 \
    || fail "the traced $name run stopped or timed out, see $out/${name}_trace.log"
  grep -q "^IDLE RATIO TRACE" "$out/${name}_trace.log" || fail "the traced $name run ended before its window did"
  rename_codes "$out/$name.vcd" || fail "the codes of $out/$name.vcd could not be renamed"
  echo "$name $from $to" > "$out/${name}_window.txt"
}

# The power session reads the token after a real's value as a time when it begins with '#', so a
# real whose code begins with '#' stops it ("Error: stoll"). Every code that begins with '#' gets a
# leading '~' until it is unused.
rename_codes() {
  python3 - "$1" <<'PYRENAME'
import os
import sys

path = sys.argv[1]
codes = set()
with open(path, "rb") as trace:
    for line in trace:
        if line.startswith(b"$enddefinitions"):
            break
        words = line.split()
        if words[:1] == [b"$var"]:
            codes.add(words[3])
rename = {}
for code in sorted(codes):
    if code.startswith(b"#"):
        new = b"~" + code
        while new in codes or new in rename.values():
            new = b"~" + new
        rename[code] = new
if rename:
    with open(path, "rb") as trace, open(path + ".tmp", "wb") as renamed:
        header = True
        for line in trace:
            if header:
                words = line.split()
                if words[:1] == [b"$var"] and words[3] in rename:
                    line = line.replace(b" " + words[3] + b" ", b" " + rename[words[3]] + b" ", 1)
                header = not line.startswith(b"$enddefinitions")
            elif line[:1] in (b"b", b"r", b"R"):
                value, _, code = line.rstrip(b"\n").partition(b" ")
                if code in rename:
                    line = value + b" " + rename[code] + b"\n"
            elif line[:1] in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                code = line.rstrip(b"\n")[1:]
                if code in rename:
                    line = line[:1] + rename[code] + b"\n"
            renamed.write(line)
    os.replace(path + ".tmp", path)
print("renamed %d codes" % len(rename))
PYRENAME
}

window idle "$idle_args" idle "$case_args" &
idle_job=$!
window workload "$workload_args" workload "" &
workload_job=$!
wait "$idle_job" || fail "the idle run failed"
wait "$workload_job" || fail "the workload run failed"

# POWER
sessions=()
for name in idle workload; do
  TOP_NETLIST="$top_netlist" LINK_NETLIST="$link_netlist" TOP_SPEF="$top_spef" LINK_SPEF="$link_spef" \
    PLATFORM_DIR="$platform" ACTIVITY="$out/$name.vcd" ACTIVITY_SCOPE="idle_ratio_harness/bench/dut" \
    POWER_REPORT="$out/${name}_power.txt" \
    timeout "$timeout_seconds" sta -no_init -no_splash -threads 1 -exit scripts/idle_ratio.tcl > "$out/${name}_power.log" 2>&1 &
  sessions+=($!)
done
wait "${sessions[0]}" || fail "the idle power session failed, see $out/idle_power.log"
wait "${sessions[1]}" || fail "the workload power session failed, see $out/workload_power.log"

# RATIO
summary="$out/idle_ratio.txt"
python3 - "$out" "$limit_pct" "$summary" "$top_netlist" "$link_netlist" <<'EOF'
import sys

out, limit, summary = sys.argv[1], float(sys.argv[2]), sys.argv[3]
figures = {}
for name in ("idle", "workload"):
    figures[name] = {}
    for line in open("%s/%s_power.txt" % (out, name)):
        key, value = line.split()
        figures[name][key] = float(value)
windows = {name: open("%s/%s_window.txt" % (out, name)).read().split()[1:] for name in ("idle", "workload")}
ratio = 100.0 * figures["idle"]["standard_cells_w"] / figures["workload"]["standard_cells_w"]
lines = ["Standard-cell power at TT in r1 over each run's window, in mW, from %s and %s." % (sys.argv[4], sys.argv[5]),
         "",
         "%-10s %9s %9s %10s %10s %10s %10s %10s %10s" % ("run", "from_ns", "to_ns", "cells", "partitions",
                                                         "clock", "leakage", "macros", "traced_pct")]
for name in ("idle", "workload"):
    values = figures[name]
    lines.append("%-10s %9s %9s %10.3f %10.3f %10.3f %10.3f %10.3f %10.1f" % (
        name, windows[name][0], windows[name][1], 1e3 * values["standard_cells_w"], 1e3 * values["partitions_w"],
        1e3 * values["clock_w"], 1e3 * values["leakage_w"], 1e3 * values["macros_w"], values["annotated_pct"]))
lines.append("")
lines.append("idle_ratio_pct %.2f" % ratio)
verdict = "PASS" if ratio <= limit else "FAIL"
lines.append("IDLE RATIO %s %.2f%% of full load, at most %.0f%%" % (verdict, ratio, limit))
open(summary, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
EOF

if [ -n "$case_dir" ]; then
  grep -q "^IDLE RATIO FAIL" "$summary" && grep -q -F -- "$expect" "$summary" \
    || fail "the failure case $case_dir did not fail with \"$expect\", see $summary"
  echo "idle_ratio: failure case $case_dir failed as expected"
else
  grep -q "^IDLE RATIO PASS" "$summary" || fail "see $summary"
  echo "idle_ratio: PASS"
fi
