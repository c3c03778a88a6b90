#!/usr/bin/env bash
# ============================================================================
# copy_upsets.sh : RTL-only run of single-copy upsets
# ============================================================================
# Usage: scripts/copy_upsets.sh DESIGN_JSON WORK_DIR
# The copy_upsets run forces named register copies, which only the RTL has,
# so it is built in Verilator with ULD_COPY_UPSETS beside the sign-off's
# bench (specification, section 17).
set -euo pipefail

design=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

mapfile -t files < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")

# build
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DULD_COPY_UPSETS --x-initial unique --x-assign unique \
    --cc --main --exe --build -j 4 --Mdir "$work/obj" --top-module "$top" -o bench \
    "$root/tests/clock_gate_model.sv" "$root/tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv" "${files[@]}" \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "CHECK FAIL copy upsets: build failed, see $work/build.log"
  exit 1
fi

# run
status=0
"$work/obj/bench" +test=copy_upsets +period_ns=12.5 > "$work/run.log" 2>&1 || status=$?
grep 'BENCH' "$work/run.log" | tail -5
if [[ $status -eq 0 ]] && grep -q '^BENCH PASS' "$work/run.log"; then
  echo "CHECK PASS copy upsets: $design"
else
  echo "CHECK FAIL copy upsets: exit $status, see $work/run.log"
  exit 1
fi
