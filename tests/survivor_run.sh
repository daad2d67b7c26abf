#!/usr/bin/env bash
# Directed tests against the mutants that the chip testbench leaves alive
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BUILD:-build}/survivors
case "$out" in
    /*) ;;
    *) out=$root/$out ;;
esac
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
start=$(date +%s)
status=0

# SURVIVOR_RTL names another copy of the sources, such as the patched one of an ECO
source_rtl=${SURVIVOR_RTL:-rtl}
echo "survivors: sources from $source_rtl"

names=(
    [1]="bch_enc words_left"
    [2]="thr_track idle"
    [3]="nand_phy u_wr_sync"
    [4]="bch_chien words_taken"
    [5]="dec_ctrl entry_rereads"
    [6]="bch_read_queue rd_addr"
    [7]="clk_rst_gen u_mux_ring"
)
benches=([1]=datapath [2]=track [3]=phy [4]=datapath [5]=control [6]=datapath [7]=clocks)

# Make the mutated copies of rtl/
# Each edit must match its text exactly once, or the run stops.
rm -rf "$out"
mkdir -p "$out"
for n in 1 2 3 4 5 6 7; do
    mkdir -p "$out/$n"
    cp -r "$source_rtl" "$out/$n/rtl"
done
python3 - "$out" <<'EOF' || { echo "survivors: a mutation did not apply"; exit 1; }
import sys

out = sys.argv[1]


def edit(number, name, old, new):
    path = f"{out}/{number}/rtl/{name}"
    with open(path) as handle:
        text = handle.read()
    found = text.count(old)
    if found != 1:
        sys.exit(f"survivor {number}: {name}: expected text found {found} times")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"survivor {number}: mutated {name}")


# 1: bit 2 of words_left reads as 1
edit(1, "bch_enc.sv",
     "  logic [9:0]                  words_left;\n",
     "  logic [9:0]                  words_left_q;\n"
     "  logic [9:0]                  words_left;\n"
     "  assign words_left = words_left_q | 10'b00_0000_0100;\n")
for old in ("      words_left <= '0;\n      word_address",
            "        words_left <= '0;\n        chunks_left",
            "        words_left <= 10'(HOST_WORDS);",
            "          words_left <= words_left - 1'b1;"):
    edit(1, "bch_enc.sv", old, old.replace("words_left <=", "words_left_q <="))

# 2: idle ignores the writes in the bank pipeline
edit(2, "thr_track.sv",
     "read_valid == '0 && write_busy == '0",
     "read_valid == '0 && 1'b1")

# 3: the first flop of u_wr_sync has no reset, other synchronizers keep theirs
edit(3, "sync_2ff.sv",
     "    parameter logic [WIDTH-1:0]  RESET_VALUE = {WIDTH{1'b0}}\n",
     "    parameter logic [WIDTH-1:0]  RESET_VALUE = {WIDTH{1'b0}},\n"
     "    parameter bit                RESET_STAGE = 1'b1\n")
edit(3, "sync_2ff.sv",
     """    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= WIDTH'(RESET_VALUE);
            q     <= WIDTH'(RESET_VALUE);
        end else begin
            stage <= d;
            q     <= stage;
        end
    end
""",
     """    if (RESET_STAGE) begin : g_stage_reset
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage <= WIDTH'(RESET_VALUE);
            end else begin
                stage <= d;
            end
        end
    end else begin : g_stage_free
        always_ff @(posedge clk) begin
            stage <= d;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q <= WIDTH'(RESET_VALUE);
        end else begin
            q <= stage;
        end
    end
""")
edit(3, "nand_phy.sv",
     "        .WIDTH (RX_DEPTH_LOG2 + 1)\n",
     "        .WIDTH (RX_DEPTH_LOG2 + 1),\n        .RESET_STAGE (1'b0)\n")

# 4: words_taken adds 0
edit(4, "bch_chien.sv",
     "words_taken <= words_taken + 1'b1;",
     "words_taken <= words_taken + 1'b0;")

# 5: the reread count is copied for entries whose buffer is not in FILL
edit(5, "dec_ctrl.sv",
     "if (entry_has_buffer[e] && buffer_state[entry_buffer[e]] == FILL) begin\n"
     "                                entry_rereads[e]",
     "if (entry_has_buffer[e] && !(buffer_state[entry_buffer[e]] == FILL)) begin\n"
     "                                entry_rereads[e]")

# 6: rd_addr loads next_address in every cycle outside start and abort
edit(6, "bch_read_queue.sv",
     """      end else if (issue) begin
        rd_addr <= next_address;
        next_address <= next_address + 1'b1;""",
     """      end else if (issue) begin
        next_address <= next_address + 1'b1;""")
edit(6, "bch_read_queue.sv",
     "      // move the queue pointers\n",
     "      if (!abort && !start)\n        rd_addr <= next_address;\n\n      // move the queue pointers\n")

# 7: the ring's test clock is tied low (a survivor of release 1.6's draw)
edit(7, "clk_rst_gen.sv",
     "clk_test_mux u_mux_ring (.clk_func(clk_ring), .clk_test(clk_core)",
     "clk_test_mux u_mux_ring (.clk_func(clk_ring), .clk_test(1'b0)")
EOF

# The control bench is the existing one, which already checks the reread field of ABORTED
bench_file() {
    case $1 in
        control) echo tests/control_tb.sv ;;
        *) echo "tests/survivors_$1_tb.sv" ;;
    esac
}

verdict_word() {
    case $1 in
        datapath) echo DATAPATH ;;
        track) echo TRACK ;;
        phy) echo PHY ;;
        control) echo CONTROL ;;
        clocks) echo CLOCKS ;;
    esac
}

# Build one bench against one copy of the RTL
build() {
    local dir=$1
    local bench=$2
    local rtl=$3
    local obj=$dir/$bench
    local top
    local sources
    local options=(--binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style)
    case $bench in
        datapath)
            options+=(-GP=7)
            sources=("$rtl/bch_pkg.sv" "$rtl/bch_read_queue.sv" "$rtl/bch_gearbox.sv" "$rtl/bch_chien.sv"
                     "$rtl/bch_enc.sv" tests/survivors_datapath_tb.sv)
            ;;
        track)
            if grep -q RM_IHPSG13_1P_1024x64_c2_bm_bist "$rtl/hist_ram.sv"; then
                options+=(-DDOUBLE_DENSITY)
            fi
            sources=(tests/survivors_track_tb.sv "$rtl/thr_track.sv")
            ;;
        phy)
            options+=(--timescale 1ns/1ps -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-ZERODLY)
            sources=(tests/survivors_phy_tb.sv "$rtl/nand_phy.sv" "$rtl/dly_line.sv" "$rtl/dly_tap.sv"
                     "$rtl/nand_clk_mux.sv" "$rtl/sync_2ff.sv" "$rtl/clk_gate.sv" "$rtl/clk_test_mux.sv"
                     "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
            ;;
        clocks)
            options+=(--timescale 1ns/1ps -Wno-TIMESCALEMOD -Wno-SPECIFYIGN)
            sources=(tests/survivors_clocks_tb.sv "$rtl/clk_rst_gen.sv" "$rtl/clk_test_mux.sv" "$rtl/reset_sync.sv"
                     "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
            ;;
        control)
            options+=(-DFUNCTIONAL)
            local history_macro=RM_IHPSG13_1P_512x64_c2_bm_bist

            # Select the double-density geometry when the wrapper holds its 1,024-word banks
            if grep -q RM_IHPSG13_1P_1024x64_c2_bm_bist "$rtl/hist_ram.sv"; then
                history_macro=RM_IHPSG13_1P_1024x64_c2_bm_bist
                options+=(-DDOUBLE_DENSITY)
            fi
            sources=(tests/control_tb.sv "$rtl/dec_ctrl.sv" "$rtl/thr_track.sv" "$rtl/sync_2ff.sv"
                     "$rtl/hist_ram.sv" "$rtl/mbist_collar.sv" "$sram/$history_macro.v"
                     "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
            ;;
    esac
    top=$(basename "$(bench_file "$bench")" .sv)
    mkdir -p "$obj"
    verilator "${options[@]}" --top-module "$top" --Mdir "$obj" -o bench \
        "${sources[@]}" > "$obj.build.log" 2>&1
}

# Build every bench on the clean RTL and on each mutant, four at a time
jobs_list=("clean datapath $source_rtl" "clean track $source_rtl" "clean phy $source_rtl" "clean control $source_rtl"
           "clean clocks $source_rtl")
for n in 1 2 3 4 5 6 7; do
    jobs_list+=("$n ${benches[$n]} $out/$n/rtl")
done
echo "survivors: building ${#jobs_list[@]} benches in $out"
for job in "${jobs_list[@]}"; do
    set -- $job
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n
    done
    (build "$out/$1" "$2" "$3" && touch "$out/$1/$2.built") &
done
wait
echo "survivors: built in $(($(date +%s) - start)) s"

# Run one bench and print its verdict
run() {
    local dir=$1
    local bench=$2
    if [ ! -f "$dir/$bench.built" ]; then
        echo "BUILD FAILED"
        return
    fi
    timeout 120 "$dir/$bench/bench" > "$dir/$bench.log" 2>&1
    grep -o "^$(verdict_word "$bench") [A-Z]*" "$dir/$bench.log" | tail -n 1
}

# Clean RTL: every bench must pass
for bench in datapath track phy control clocks; do
    verdict=$(run "$out/clean" "$bench")
    if [ "$verdict" = "$(verdict_word "$bench") PASS" ]; then
        echo "clean $source_rtl: $(bench_file "$bench"): PASS"
    else
        echo "clean $source_rtl: $(bench_file "$bench"): FAIL (${verdict:-no verdict}, see $out/clean/$bench.log)"
        status=1
    fi
done

# Mutants: the bench that targets each one must fail
for n in 1 2 3 4 5 6 7; do
    bench=${benches[$n]}
    verdict=$(run "$out/$n" "$bench")
    case $verdict in
        "$(verdict_word "$bench") PASS")
            echo "survivor $n (${names[$n]}): NOT KILLED by $(bench_file "$bench")"
            status=1
            ;;
        "BUILD FAILED")
            echo "survivor $n (${names[$n]}): NOT KILLED, mutant did not build (see $out/$n/$bench.build.log)"
            status=1
            ;;
        *)
            echo "survivor $n (${names[$n]}): killed by $(bench_file "$bench") (${verdict:-no verdict, hung})"
            grep -m 2 "ERROR" "$out/$n/$bench.log" | sed 's/^/    /'
            ;;
    esac
done

echo "survivors: finished in $(($(date +%s) - start)) s"
if [ $status -eq 0 ]; then
    echo "SURVIVORS PASS"
else
    echo "SURVIVORS FAIL"
fi
exit $status
