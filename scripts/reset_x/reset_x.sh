#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 DESIGN_JSON BUILD_DIR" >&2
  exit 2
fi
design=$1
build=$2
here=$(dirname "$0")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$kit/sg13g2_sram/verilog
io_models=$kit/sg13g2_io/verilog/sg13g2_io.v

for file in "$design" "$stdcell_lib" "$io_models"; do
  if [ ! -f "$file" ]; then
    echo "reset x: FAIL (no file $file)"
    exit 1
  fi
done
mkdir -p "$build"

# RTL FILES
# Paths in design.json are relative to its own folder.
root=$(dirname "$design")
mapfile -t sources < <(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(os.path.join(sys.argv[2], name))
' "$design" "$root")
if [ ${#sources[@]} -eq 0 ]; then
  echo "reset x: FAIL (no RTL files in $design)"
  exit 1
fi

# CELL MODELS
# The RTL names three kit cells. Icarus cannot read the kit's Verilog cells,
# so they come from the Liberty functions, and the clock gate, which has no
# function there, from its own model. Its latch starts unknown.
yosys -q -l "$build/cells.log" \
  -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr $build/sg13g2_cells.v" \
  || { echo "reset x: FAIL (cell models)"; exit 1; }

# COMPILE AND RUN
# The SRAM models start with unknown contents and outputs.
iverilog -g2012 -DFUNCTIONAL -o "$build/reset_x.vvp" -s reset_x_tb \
  "$here/reset_x_tb.sv" "${sources[@]}" \
  "$build/sg13g2_cells.v" "$here/../scan_shift/sg13g2_slgcp_1.v" "$io_models" \
  "$sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "reset x: FAIL (compile)"; exit 1; }

timeout 600 vvp -n "$build/reset_x.vvp" > "$build/reset_x.log" 2>&1 || true
grep -E 'samples|rises|^reset x' "$build/reset_x.log" || true
if ! grep -q '^reset x: PASS$' "$build/reset_x.log"; then
  grep -q '^reset x:' "$build/reset_x.log" || echo "reset x: FAIL (simulation did not finish, see $build/reset_x.log)"
  exit 1
fi
