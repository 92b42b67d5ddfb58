#!/usr/bin/env bash
# =============================================================================
# run_scan.sh
# Scan shift simulation of a stitched tacora_trk netlist
# =============================================================================
# Environment: NETLIST, CHAINS, SCAN_BUILD, SCAN_SIM (verilator or icarus),
# SCAN_JOBS, SCAN_SEED, SCAN_MARGIN, SCAN_BREAK (tie or swap), SCAN_BREAK_CHAIN
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/flow/final.v}
chains=${CHAINS:-build/flow/reports/chains.txt}
out=${SCAN_BUILD:-build/scan_sim}
simulator=${SCAN_SIM:-verilator}
jobs=${SCAN_JOBS:-2}
seed=${SCAN_SEED:-1}
margin=${SCAN_MARGIN:-256}
python=${PYTHON_EXE:-python3}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
    echo "SCAN FAIL: $*"
    exit 2
}

[[ -f $netlist ]] || fail "netlist $netlist not found"
[[ -f $chains ]] || fail "chain report $chains not found"
[[ $simulator == verilator || $simulator == icarus ]] || fail "SCAN_SIM=$simulator is neither verilator nor icarus"

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The flow may rewrite its netlist while this runs, so every step reads one
# copy taken here.
[[ -n ${SCAN_BREAK:-} ]] && out=$out/broken
input=$out/input
mkdir -p "$input"
rm -f "$input"/*
cp "$netlist" "$input/netlist.v"
cp "$chains" "$input/chains.txt"
order=$(dirname "$chains")/chain_order.txt
[[ -f $order ]] && cp "$order" "$input/chain_order.txt"
echo "scan: netlist $netlist (md5 $(md5sum < "$input/netlist.v" | cut -c1-12)), report $chains"
netlist=$input/netlist.v
chains=$input/chains.txt

# -----------------------------------------------------------------------------
# Broken copy
# -----------------------------------------------------------------------------
if [[ -n ${SCAN_BREAK:-} ]]; then
    "$python" tb/scan/scan_break.py --netlist "$netlist" --chains "$chains" \
        --chain "${SCAN_BREAK_CHAIN:-3}" --mode "$SCAN_BREAK" --out "$out/broken.v" \
        || fail "cannot break a chain in $netlist"
    netlist=$out/broken.v
fi

# -----------------------------------------------------------------------------
# Cell models from Liberty
# -----------------------------------------------------------------------------
cells=$out/cells
mkdir -p "$cells"
libs=()
for flavour in RVT LVT SLVT; do
    for name in AO_${flavour}_TT_nldm_211120 OA_${flavour}_TT_nldm_211120 \
                SIMPLE_${flavour}_TT_nldm_211120 INVBUF_${flavour}_TT_nldm_220122 \
                SEQ_${flavour}_TT_nldm_220123; do
        file=$(compgen -G "$lib_dir/asap7sc7p5t_$name.lib*" | head -n 1) \
            || fail "no Liberty file asap7sc7p5t_$name in $lib_dir"
        libs+=("$file")
    done
done

yosys_script=""
for file in "${libs[@]}"; do
    yosys_script+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$cells/yosys.log" -p "${yosys_script} write_verilog -noattr $cells/asap7_cells.v" \
    || fail "yosys could not read the Liberty files"

# Clock gates are skipped by read_liberty and get the own latch model
sed -n 's/^Ignoring cell \(ICG[A-Za-z0-9_]*\) with missing function.*/\1/p' "$cells/yosys.log" | sort -u |
    while read -r gate; do
        printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n' "$gate"
        printf '  scan_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n'
    done > "$cells/asap7_icg.v"
grep -q '^module ICGx1_ASAP7_75t_R ' "$cells/asap7_icg.v" || fail "no ICGx1 wrapper generated"

cell_models=("$cells/asap7_cells.v" "$cells/asap7_icg.v" tb/scan/scan_icg.sv)

# -----------------------------------------------------------------------------
# Chain report and netlist
# -----------------------------------------------------------------------------
"$python" tb/scan/scan_prep.py --netlist "$netlist" --chains "$chains" \
    --models "${cell_models[@]}" sim/fakeregfile_128x64.sv \
    --stubs "$out/physical_cells.v" --plusargs "$out/plusargs.txt" || exit 2
read -r -a plusargs < "$out/plusargs.txt"
plusargs+=("+seed=$seed" "+margin=$margin")

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
# Compile options are kept modest because the netlist holds about 100k cells.
verilate() {
    local top=$1 dir=$2
    shift 2
    verilator --binary --top-module "$top" --Mdir "$dir" -o "$top" \
        --threads 1 -j "$jobs" --timescale 1ns/1ps --x-assign 0 --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style \
        -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
        "$@" > "$dir.build.log" 2>&1 || { tail -n 30 "$dir.build.log"; fail "verilator build failed, see $dir.build.log"; }
}

simulate() {
    local top=$1 dir=$2 log=$3
    shift 3
    local sources=() runtime=()
    for item in "$@"; do
        if [[ $item == +* ]]; then runtime+=("$item"); else sources+=("$item"); fi
    done
    local start=$SECONDS
    if [[ $simulator == verilator ]]; then
        verilate "$top" "$dir" "${sources[@]}"
        echo "scan: $top built in $((SECONDS - start)) s"
        start=$SECONDS
        "$dir/$top" +verilator+rand+reset+2 "+verilator+seed+$seed" "${runtime[@]}" 2>&1 | tee "$log" || true
    else
        mkdir -p "$dir"
        iverilog -g2012 -s "$top" -o "$dir/$top.vvp" "${sources[@]}" > "$dir.build.log" 2>&1 \
            || { tail -n 30 "$dir.build.log"; fail "iverilog build failed, see $dir.build.log"; }
        echo "scan: $top built in $((SECONDS - start)) s"
        start=$SECONDS
        vvp -n "$dir/$top.vvp" "${runtime[@]}" 2>&1 | tee "$log" || true
    fi
    echo "scan: $top ran in $((SECONDS - start)) s"
}

simulate scan_cells_tb "$cells/obj_$simulator" "$cells/cells.log" \
    "${cell_models[@]}" tb/scan/scan_cells_tb.sv
grep -q '^CELLS PASS$' "$cells/cells.log" || fail "cell models do not behave as the Liberty describes"

simulate scan_shift_tb "$out/obj_$simulator" "$out/scan_shift.log" \
    "${cell_models[@]}" "$out/physical_cells.v" sim/fakeregfile_128x64.sv "$netlist" \
    tb/scan/scan_shift_tb.sv "${plusargs[@]}"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if [[ -n ${SCAN_BREAK:-} ]]; then
    if grep -q '^SCAN FAIL$' "$out/scan_shift.log" &&
       grep -q "^chain ${SCAN_BREAK_CHAIN:-3} .*FAIL" "$out/scan_shift.log"; then
        echo "scan: broken copy $netlist fails as it must"
        exit 0
    fi
    echo "scan: broken copy $netlist was not caught"
    exit 1
fi
grep -q '^SCAN PASS$' "$out/scan_shift.log"
