#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAIN_FILE BUILD_DIR" >&2
  exit 2
fi
netlist=$1
chains=$2
build=$3
here=$(dirname "$0")
stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$netlist" "$chains" "$stdcell_lib"; do
  if [ ! -f "$file" ]; then
    echo "scan shift: FAIL (no file $file)"
    exit 1
  fi
done
mkdir -p "$build"

# CELL MODELS
# The kit's Verilog cells stop Icarus with edge-sensitive ifnone paths, and
# their flops update Q in the active region, so a flop behind clock buffers
# would take its neighbour's new bit. Models built from the Liberty functions
# update on nonblocking assignments instead. The clock gate has no function
# there and has its own model.
yosys -q -l "$build/cells.log" \
  -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr $build/sg13g2_cells.v" \
  || { echo "scan shift: FAIL (cell models)"; exit 1; }

# CHAIN CHECKS
python3 "$here/chain_probes.py" "$chains" "$netlist" "$build/chain_probes.svh" \
  || { echo "scan shift: FAIL (chain file)"; exit 1; }

# COMPILE AND SHIFT
iverilog -g2012 -DFUNCTIONAL -o "$build/scan_shift.vvp" -s scan_shift_tb -I "$build" \
  "$here/scan_shift_tb.sv" "$netlist" "$build/sg13g2_cells.v" "$here/sg13g2_slgcp_1.v" \
  "$sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "scan shift: FAIL (compile)"; exit 1; }

timeout 1800 vvp -n "$build/scan_shift.vvp" > "$build/scan_shift.log" 2>&1 || true
grep -E '^(chain|scan shift)' "$build/scan_shift.log" || true
if ! grep -q '^scan shift: PASS$' "$build/scan_shift.log"; then
  grep -q '^scan shift:' "$build/scan_shift.log" || echo "scan shift: FAIL (simulation did not finish, see $build/scan_shift.log)"
  exit 1
fi
