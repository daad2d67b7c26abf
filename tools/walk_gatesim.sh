#!/usr/bin/env bash
# Walk runs of the chip testbench on a netlist
set -u

if [ $# -lt 2 ]; then
  echo "usage: bash tools/walk_gatesim.sh NETLIST OUTDIR [RUN...]"
  exit 2
fi
netlist=$(realpath -m "$1")
out=$(realpath -m "$2")
shift 2
runs=(walk walk_edge retry)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
cd "$(dirname "$0")/.."
mkdir -p "$out"

# Check the inputs
# The bench of release 1.2 unless WALK_SOURCES names another patched copy
tb=${WALK_SOURCES:-${BUILD:-build}/walk}/tb
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
history_macro=${HISTORY_MACRO:-RM_IHPSG13_1P_512x64_c2_bm_bist}
bench=($tb/bch_ref.sv $tb/bench_pkg.sv $tb/scoreboard_pkg.sv $tb/nand_model.sv $tb/host_model.sv $tb/ring_model.sv
  $tb/oatmeal_tb.sv)
# The double-density bench keeps its history bank fault probe in a file of its own
if [ -f "$tb/fault_probe.sv" ]; then
  bench+=("$tb/fault_probe.sv")
fi
models=($kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $kit/sg13g2_sram/verilog/$history_macro.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v)
missing=0
for file in "$netlist" signoff/oatmeal_chip.toml "${bench[@]}" "${models[@]}"; do
  if [ ! -s "$file" ]; then
    echo "walk gatesim: missing $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "WALK GATESIM FAIL"
  exit 1
fi

# Give the strobe delay lines the delays of sign-off's gate simulation
# The kit's cell models have no delay, so without this every write DQS edge lands on its DQ change and the
# NAND model fails the run. Only the lines' own cells are changed, because hold repair uses the same cells.
echo "walk gatesim: netlist $netlist, output in $out"
python3 - "$netlist" "$out/netlist.v" "$out/delays.v" <<'EOF' || { echo "WALK GATESIM FAIL"; exit 1; }
import fnmatch, re, sys, tomllib
source, netlist, models = sys.argv[1:]
delays = tomllib.load(open("signoff/oatmeal_chip.toml", "rb"))["sim"]["delay_ps"]
cell = re.compile(r"^(\s*)(sg13g2_dlygate\w+)\s+\\?(\S+)")
changed = 0
with open(source) as original, open(netlist, "w") as copy:
    for line in original:
        match = cell.match(line)
        picks = [ps for pattern, ps in delays.items() if match and fnmatch.fnmatchcase(match[3], pattern)]
        if picks:
            line = f"{match[1]}strobe_delay_{picks[0]}{line[match.end(2):]}"
            changed += 1
        copy.write(line)
with open(models, "w") as handle:
    handle.write("`timescale 1ns/1ps\n")
    for ps in sorted(set(delays.values())):
        handle.write(f"module strobe_delay_{ps} (input A, output X);\n  assign #{ps / 1000:.3f} X = A;\nendmodule\n")
print(f"walk gatesim: {changed} strobe delay cells timed")
sys.exit(0 if changed else 1)
EOF
design=("$out/netlist.v" "$out/delays.v" "${models[@]}")

# Build the bench once to catch errors
echo "walk gatesim: building the testbench with poppy"
options=(-DFUNCTIONAL -nospecify --timescale 1ns/1ps --top oatmeal_tb)
if ! poppy elab "${options[@]}" "${bench[@]}" "${design[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 "error" "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "WALK GATESIM FAIL"
  exit 1
fi

# Run each test, judged as the bench's run.sh judges it
# A simulator exit other than 0 fails the run too, and so does the wall-clock limit. With a list of seeds in
# SEEDS every run is made once for each seed, and its log and line name the seed.
limit=${RUN_TIMEOUT_S:-1800}
seeds=(${SEEDS:-${SEED:-1}})
failed=0
total=0
for run in "${runs[@]}"; do
  for seed in "${seeds[@]}"; do
    total=$((total + 1))
    name=$run
    log="$out/$run.log"
    if [ -n "${SEEDS:-}" ]; then
      name="$run/$seed"
      log="$out/${run}_seed$seed.log"
    fi
    echo "walk gatesim: running $name"
    start=$(date +%s.%N)
    timeout "$limit" poppy sim "${options[@]}" --threads 4 "${bench[@]}" "${design[@]}" \
        +test="$run" +seed="$seed" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v "^- " "$log" | tail -n 1)
    verdict=pass
    note=$(grep "^FIGURE" "$log" | tr '\n' ' ')
    if [ "$status" -eq 124 ]; then
      verdict=FAIL
      note="timed out after $limit s"
    elif [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      verdict=FAIL
      note="$note$(grep -m 1 "ERROR\|error:\|watchdog" "$log" | sed 's/^ *//'), see $log"
    elif [ "$status" -ne 0 ]; then
      verdict=FAIL
      note="simulator exit $status"
    fi
    [ "$verdict" = pass ] || failed=$((failed + 1))
    printf '%-12s %s  %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$note"
  done
done

echo "$((total - failed)) passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "WALK GATESIM FAIL"
  exit 1
fi
echo "WALK GATESIM PASS"
