#!/usr/bin/env bash
# =============================================================================
# run_xcheck.sh
# Icarus four-state run of tacora_trk after reset
# =============================================================================
# Usage: tb/xcheck/run_xcheck.sh [ICG cell model]
set -euo pipefail
cd "$(dirname "$0")/../.."

icg_model=${1:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
out=build/tb/xcheck
mkdir -p "$out"

rtl_files=(rtl/tacora_pkg.sv)
for file in rtl/*.sv; do
    [[ $file == rtl/tacora_pkg.sv ]] || rtl_files+=("$file")
done

iverilog -g2012 -o "$out/xcheck.vvp" -s tacora_trk_xcheck -I rtl \
    "${rtl_files[@]}" sim/fakeregfile_128x64.sv "$icg_model" tb/xcheck/tacora_trk_xcheck.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
