#!/usr/bin/env bash
# ==============================================================================
# bench_seeds.sh
# Bench runs beyond the sign-off's entries, on the patched sources
# ==============================================================================

# Usage: scripts/bench_seeds.sh SOURCES OUT TEST SEED...
# Builds the bench of SOURCES (the folder that make sources writes) with
# Verilator, the kit's SRAM models and the clock-gate model of this folder,
# and runs +test=TEST once with each +seed=SEED at 8.0 ns, from the
# repository root so that the bench finds tests/cases. The C++ is compiled
# without optimization: the kit's SRAM models make one file of about 22 MB,
# which takes some 20 min at -O1 and under a minute at -O0, while a run
# takes well under a second either way. A run passes when its
# log holds a BENCH PASS line and no BENCH FAIL line. Every run is made, and
# the script fails if the build or any run failed.

set -uo pipefail

if [ $# -lt 4 ]; then
    echo "FAIL  bench-seeds: usage: $0 SOURCES OUT TEST SEED..." >&2
    exit 2
fi
sources=$1
out=$2
test=$3
shift 3

srams=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$out"
mkdir -p "$out"

if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
        -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
        --x-initial unique --x-assign unique --top-module hccc_decoder_tb --prefix Vbench \
        -o bench --Mdir "$out/obj" --output-groups 4 --output-split-cfuncs 1000 \
        -I"$sources/tb" -I"$sources/rtl" -I"$srams" \
        scripts/sg13g2_slgcp_1.v \
        "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$sources"/rtl/*.v "$sources/tb/hccc_decoder_tb.sv" > "$out/build.log" 2>&1 ||
   ! make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$out/build.log" 2>&1; then
    echo "FAIL  bench-seeds: the bench of $sources did not build ($out/build.log)"
    exit 1
fi

failed=0
for seed in "$@"; do
    log=$out/$test.seed$seed.log
    "$out/obj/bench" +verilator+seed+1 +test="$test" +seed="$seed" +period_ns=8 > "$log" 2>&1
    rc=$?
    if [ $rc -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
        echo "PASS  $test seed $seed: $(grep -m1 '^FIGURE passthrough_cycles' "$log" || echo 'no pass-through figure')"
    else
        echo "FAIL  $test seed $seed (exit $rc): $(grep -m1 '^BENCH FAIL' "$log" || echo 'no BENCH PASS line')"
        failed=1
    fi
done
exit $failed
