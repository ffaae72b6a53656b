#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

seeds="1 2 3 4"
netlists=()
odb=""
spef=""
sdf=""
corner="SS"
tx_net="dut.u_tx_mux.clk_out"
rx_net="dut.u_rx_mux.clk_out"
rtl_root="."
case_dir=""
out="build/ownsims/rate_switch"
timeout_seconds=""

while [ $# -gt 0 ]; do
  case "$1" in
    --seeds)          seeds="$2"; shift 2 ;;
    --netlist)        netlists+=("$2"); shift 2 ;;
    --odb)            odb="$2"; shift 2 ;;
    --spef)           spef="$2"; shift 2 ;;
    --sdf)            sdf="$2"; shift 2 ;;
    --corner)         corner="$2"; shift 2 ;;
    --tx-net)         tx_net="$2"; shift 2 ;;
    --rx-net)         rx_net="$2"; shift 2 ;;
    --rtl-root)       rtl_root="$2"; shift 2 ;;
    --case)           case_dir="$2"; shift 2 ;;
    --out)            out="$2"; shift 2 ;;
    --timeout)        timeout_seconds="$2"; shift 2 ;;
    *)
      echo "run_rate_switch: unknown option $1" >&2
      echo "options: --seeds LIST --netlist FILE --odb FILE --spef FILE --sdf FILE --corner SS|FF --tx-net NAME --rx-net NAME" >&2
      echo "         --rtl-root DIR --case DIR --out DIR --timeout SECONDS" >&2
      exit 2
      ;;
  esac
done

fail() {
  echo "run_rate_switch: FAIL: $*" >&2
  exit 1
}

need() {
  command -v "$1" > /dev/null || fail "$1 not found"
}

[ -n "$seeds" ] || fail "no seeds given"
case "$corner" in SS|FF) ;; *) fail "corner $corner is neither SS nor FF" ;; esac
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
[ -d "$kit" ] || fail "no cell models in $kit"
mkdir -p "$out"

# NETLIST AND INSERTION DELAYS FROM A DATABASE
# An SDF run places the bench's core side and line sampling behind the partition's own clock
# insertion, measured on the same layout with its SPEF. Without delays both stay at zero.
[ -z "$sdf" ] || [ -f "$sdf" ] || fail "no SDF $sdf"
[ -z "$sdf" ] || [ -n "$odb" ] || fail "an SDF run takes the database, for its netlist and clock insertion"
[ -z "$sdf" ] || [ -n "$spef" ] || fail "an SDF run takes the SPEF, for the clock insertion"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
core_insertion="0"
link_insertion="0"
if [ -n "$odb" ]; then
  need openroad
  [ -f "$odb" ] || fail "no database $odb"
  netlist="$out/$(basename "$odb" .odb).v"
  report="$out/insertion.txt"
  rm -f "$netlist" "$report"
  PLATFORM_DIR="$FLOW_HOME/platforms/asap7" LEVEL_DIR="$out" DESIGN=xch_link THREADS=1 MACRO_LEFS= MACRO_LIBS= \
    SDC_FILE=constraints/xch_link.sdc FLOW_MODE=r1 CORNER="$corner" DATABASE="$odb" NETLIST="$netlist" SPEF="$spef" INSERTION_REPORT="$report" \
    openroad -no_init -no_splash -exit -threads 1 scripts/rate_switch_layout.tcl > "$out/layout.log" 2>&1 \
    || fail "openroad could not read the layout, see $out/layout.log"
  [ -f "$netlist" ] || fail "openroad wrote no netlist, see $out/layout.log"
  netlists+=("$netlist")
  if [ -n "$spef" ]; then
    core_insertion=$(sed -n 's/^core_insertion_ns //p' "$report")
    link_insertion=$(sed -n 's/^link_insertion_ns //p' "$report")
    [ -n "$core_insertion" ] && [ -n "$link_insertion" ] || fail "no insertion delays measured, see $out/layout.log"
    echo "run_rate_switch: clock insertion at $corner, core_clk $core_insertion ns, TX link clock behind the mux $link_insertion ns"
  fi
fi

# NAMES FOR THE SDF
# Icarus splits an SDF path at every dot, escaped or not, so it finds no cell whose flattened name
# holds one (u_tx_fifo.g_entry[1].entry[130]$_DFF_P_). With an SDF, the cells are renamed to plain
# identifiers in a copy of the netlist and of the SDF, and the probes follow.
if [ -n "$sdf" ]; then
  [ ${#netlists[@]} -eq 1 ] || fail "an SDF run takes one netlist"
  python3 - "${netlists[0]}" "$sdf" "$out" "$tx_net" "$rx_net" <<'PYTHON' || fail "the netlist and SDF could not be prepared for Icarus"
import re
import sys

netlist, sdf, out, tx_net, rx_net = sys.argv[1:]
cell = re.compile(r"^(\s*[A-Za-z0-9_]+\s+)\\(\S+)(\s+\()")
instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s+\(")
names = {}
types = {}
used = set()
lines = []
for line in open(netlist):
    match = instance.match(line)
    if match and match.group(1) != "module":
        types[match.group(2)] = match.group(1)
    match = cell.match(line)
    if match:
        raw = match.group(2)
        plain = re.sub(r"[^A-Za-z0-9_]", "_", raw)
        while plain in used:
            plain += "_"
        used.add(plain)
        names[raw] = plain
        line = match.group(1) + plain + match.group(3) + line[match.end():]
    lines.append(line)
open(out + "/sdf_netlist.v", "w").write("".join(lines))

def unescape(path):
    return re.sub(r"\\(.)", r"\1", path)

text = open(sdf).read()

# SAME LAYOUT
# An SDF written before the last ECO still annotates, and leaves the new cells without delays.
annotated = {}
for celltype, path in re.findall(r"\(CELLTYPE \"([^\"]*)\"\)\s*\(INSTANCE ([^)\s]*)\)", text):
    if path:
        annotated[unescape(path)] = celltype
strangers = [name for name in annotated if types.get(name) != annotated[name]]
unannotated = [name for name, celltype in types.items() if name not in annotated and not celltype.startswith("TIE")]
if strangers or unannotated:
    sys.exit("run_rate_switch: the SDF is not of this netlist: %d cells differ or are missing (%s), %d have no delays (%s)"
             % (len(strangers), " ".join(strangers[:3]), len(unannotated), " ".join(unannotated[:3])))

text = re.sub(r"\(INSTANCE ([^)\s]+)\)", lambda m: "(INSTANCE %s)" % names.get(unescape(m.group(1)), unescape(m.group(1))), text)

# TIME UNIT
# Icarus ignores the SDF's TIMESCALE and reads each value in the time unit of the cell's module, so
# a delay of 19 ps became 19 ns and no clock edge passed the tree. The copy is written in ns, the unit
# of the cell models below.
timescale = re.search(r"\(TIMESCALE (\d+(?:\.\d+)?) ?(s|ms|us|ns|ps|fs)\)", text)
if not timescale:
    sys.exit("run_rate_switch: the SDF gives no TIMESCALE")
to_ns = float(timescale.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[timescale.group(2)]
text = text.replace(timescale.group(0), "(TIMESCALE 1ns)")

# Icarus took over half an hour to annotate the partition's net delays, so the SDF copy keeps only
# the cells' delays. The largest net delay left out is reported, since it bounds the error. Icarus
# applies no timing check, so those are left out too.
net_delays = re.findall(r"\(INTERCONNECT \S+ \S+ ((?:\([-\d.:]*\) ?)+)\)", text)
largest = max([float(v) for entry in net_delays for v in re.findall(r"-?[\d.]+", entry)] or [0.0])
text = re.sub(r"\n *\(INTERCONNECT [^\n]*", "", text)
text = re.sub(r"\n  \(TIMINGCHECK\n(?:    [^\n]*\n)*  \)", "", text)
text = re.sub(r"\n \(CELL\n  \(CELLTYPE \"[^\"]*\"\)\n  \(INSTANCE\)\n  \(DELAY\n   \(ABSOLUTE\n   \)\n  \)\n \)", "", text)
print("run_rate_switch: %d net delays left out of the SDF, the largest %.1f ps" % (len(net_delays), largest * to_ns * 1000.0))

# CONDITIONAL DELAYS
# Icarus reads no COND expression with an inverted port (COND ~B). OpenSTA writes each COND on a line of
# its own, with the entry that it guards on the next. Conditional delays of a cell are merged into one
# unconditional IOPATH per arc with the largest of each value. A single value stands for every transition.
def triples(entry):
    found = []
    for triple in re.findall(r"\(([-\d.:]*)\)", entry):
        values = [float(v) * to_ns if v else None for v in triple.split(":")] if triple else [None]
        found.append(values * 3 if len(values) == 1 else values)
    return found

def larger(old, new):
    if len(old) == 1:
        old = old * len(new)
    if len(new) == 1:
        new = new * len(old)
    return [[b if a is None else a if b is None else max(a, b) for a, b in zip(x, y)] for x, y in zip(old, new)]

lines = text.split("\n")
merged = []
arcs = {}
index = 0
while index < len(lines):
    line = lines[index]
    stripped = line.strip()
    if stripped.startswith("(CELL"):
        arcs = {}
    guarded = stripped.startswith("(COND")
    if guarded:
        index += 1
        line = lines[index]
        if not line.rstrip().endswith("))"):
            sys.exit("run_rate_switch: unexpected entry after COND at SDF line %d" % (index + 1))
        line = line.rstrip()[:-1]
        stripped = line.strip()
    arc = re.match(r"\(IOPATH (\S+) (\S+)((?: \([-\d.:]*\))+)\)$", stripped)
    if arc:
        key = (arc.group(1), arc.group(2))
        values = triples(arc.group(3))
        if key in arcs:
            slot = arcs[key]
            merged[slot] = (merged[slot][0], key, larger(merged[slot][2], values))
        else:
            arcs[key] = len(merged)
            merged.append(("    ", key, values))
    elif guarded or re.match(r"\((PORT|DEVICE|INCREMENT|PATHPULSE|PATHPULSEPERCENT|INTERCONNECT|TIMINGCHECK) ", stripped):
        sys.exit("run_rate_switch: unexpected entry at SDF line %d" % (index + 1))
    else:
        merged.append(line)
    index += 1

def written(item):
    if isinstance(item, str):
        return item
    indent, key, values = item
    return "%s(IOPATH %s %s %s)" % (indent, key[0], key[1], " ".join(
        "(%s)" % ":".join("" if v is None else "%.6f" % v for v in triple) for triple in values))

text = "\n".join(written(item) for item in merged)
if "(COND" in text:
    sys.exit("run_rate_switch: conditional delays left in the SDF")
open(out + "/sdf_names.sdf", "w").write(text)

probes = []
for net in (tx_net, rx_net):
    match = re.match(r"^dut\.\\(\S+) \.(\w+)$", net)
    if not match or match.group(1) not in names:
        sys.exit("run_rate_switch: probe %s names no cell of the netlist" % net)
    probes.append("dut.%s.%s" % (names[match.group(1)], match.group(2)))
open(out + "/sdf_probes", "w").write("\n".join(probes) + "\n")
PYTHON
  netlists[0]="$out/sdf_netlist.v"
  sdf="$out/sdf_names.sdf"
  tx_net=$(sed -n 1p "$out/sdf_probes")
  rx_net=$(sed -n 2p "$out/sdf_probes")
fi

# DESIGN FILES
# A netlist takes every cell model of the kit. Its files carry a 10 ps precision, so the
# bench reads copies at 1 fs made here, with the same models renamed for the L and SL flavours.
design=()
if [ ${#netlists[@]} -gt 0 ]; then
  for file in "${netlists[@]}"; do
    [ -f "$file" ] || fail "no netlist $file"
    design+=("$file")
  done
  models="$out/models"
  mkdir -p "$models"
  for file in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
    name=$(basename "$file" .v)
    for flavour in R L SL; do
      sed -e 's#`timescale 1ns/10ps#`timescale 1ns/1fs#' \
          -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$models/${name}_$flavour.v"
      design+=("$models/${name}_$flavour.v")
    done
  done
  # The SDF copy is in ns, the unit of every model.
  units=$(grep -h '`timescale' "$models"/*.v | sort -u)
  [ "$units" = '`timescale 1ns/1fs' ] || fail "the cell models are not all at 1ns/1fs: $units"
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/xch_link.json"))["files"]))')
  [ ${#design[@]} -gt 0 ] || fail "designs/xch_link.json lists no files"
  for i in "${!design[@]}"; do
    design[$i]="$rtl_root/${design[$i]}"
    [ -f "${design[$i]}" ] || fail "no RTL file ${design[$i]}"
  done
  design+=("$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
fi

# FAILURE CASE
expect=""
if [ -n "$case_dir" ]; then
  [ -f "$case_dir/patch" ] || fail "no patch in $case_dir"
  [ -f "$case_dir/expect" ] || fail "no expected message in $case_dir"
  [ ${#netlists[@]} -eq 0 ] || fail "a failure case patches the RTL, not a netlist"
  expect=$(cat "$case_dir/expect")
  patched="$out/patched"
  rm -rf "$patched"
  mkdir -p "$patched"
  for i in "${!design[@]}"; do
    file=${design[$i]}
    case "$file" in
      "$rtl_root"/*)
        relative=${file#"$rtl_root"/}
        mkdir -p "$patched/$(dirname "$relative")"
        cp "$file" "$patched/$relative"
        design[$i]="$patched/$relative"
        ;;
    esac
  done
  patch -d "$patched" -p1 --quiet < "$case_dir/patch" || fail "the patch of $case_dir does not apply"
fi

# PROBES
cat > "$out/rate_switch_probes.svh" <<EOF
  assign tx_mux_clock = $tx_net;
  assign rx_mux_clock = $rx_net;
EOF

bench=(tests/rate_switch/rate_switch_pulses.sv tests/rate_switch/rate_switch_tb.sv)
plusargs=("+core_insertion_ns=$core_insertion" "+link_insertion_ns=$link_insertion")
if [ -n "$sdf" ]; then
  plusargs+=("+sdf=$sdf")
fi

# BUILD
# Icarus is the simulator, because the netlist run needs SDF and the bench needs the event
# order of clocks that pass through cells.
need iverilog
need vvp
flags=(-g2012 -o "$out/rate_switch.vvp" -s rate_switch_tb -I "$out")
if [ -n "$sdf" ]; then
  # The SDF gives each delay as min::max, and -T max takes the slow value.
  flags+=(-gspecify -T max -DRATE_SWITCH_SDF)
fi
iverilog "${flags[@]}" "${bench[@]}" "${design[@]}" > "$out/build.log" 2>&1 \
  || { grep -E -i "error|sorry" "$out/build.log" | grep -v -E "ifnone|constant selects" \
         | sed "s/\[[0-9]*\]/[n]/g" | sort -u | head -20 || true
       fail "Icarus could not build the bench, see $out/build.log"; }
run=(vvp -n "$out/rate_switch.vvp")

# RUNS
# Annotating the SDF takes about five minutes of a run, and over eight on a loaded machine.
if [ -z "$timeout_seconds" ]; then
  timeout_seconds=$([ -n "$sdf" ] && echo 1800 || echo 900)
fi
status=0
for seed in $seeds; do
  log="$out/seed_$seed.log"
  if timeout -k 30 "$timeout_seconds" "${run[@]}" "+seed=$seed" "${plusargs[@]}" > "$log" 2>&1; then
    code=0
  else
    code=$?
  fi
  if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
    result="time-out"
  elif grep -q "SDF ERROR" "$log"; then
    result="sdf-error"
  elif grep -q "^RATE SWITCH PASS" "$log"; then
    result="pass"
  elif grep -q "^RATE SWITCH FAIL" "$log"; then
    result="fail"
  else
    result="crash"
  fi
  pulse=$(sed -n 's/^FIGURE pulse_min_ns //p' "$log")
  flits=$(sed -n 's/^FIGURE flits_checked //p' "$log")
  printf 'seed %-4s %-9s pulse min %-8s ns  flits %s\n' "$seed" "$result" "${pulse:--}" "${flits:--}"

  if [ -n "$case_dir" ]; then
    if [ "$result" != fail ] || ! grep -q -- "$expect" "$log"; then
      echo "  expected a failure with \"$expect\", see $log"
      status=1
    fi
  elif [ "$result" != pass ]; then
    grep -m 10 "ERROR" "$log" | sed 's/^/  /' || true
    grep -E "^(tx|rx) mux: " "$log" | sed 's/^/  /' || true
    status=1
  fi
done

if [ -n "$case_dir" ]; then
  [ "$status" -eq 0 ] || fail "the failure case $case_dir did not fail as expected"
  echo "run_rate_switch: failure case $case_dir failed as expected"
else
  [ "$status" -eq 0 ] || fail "see the logs in $out"
  echo "run_rate_switch: PASS"
fi
