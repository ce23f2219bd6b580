#!/usr/bin/env bash
# four-state reset check: no control output of the chip is unknown after reset (Icarus)
# usage: scripts/xcheck.sh OUT_DIR [plusarg...]
set -euo pipefail

out=$1
shift
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s xcheck_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $rtl scripts/xcheck_tb.sv > "$out/compile.log" 2>&1 || { grep -v "sorry" "$out/compile.log" | head -20; echo "XCHECK FAIL: compile"; exit 1; }

vvp -n "$out/xcheck.vvp" "$@" > "$out/run.log" 2>&1 || true
grep -E '^XCHECK' "$out/run.log" | head -40 || true
grep -q '^XCHECK PASS' "$out/run.log"
