#!/usr/bin/env bash
# Four-state reset simulation of the top's RTL (Icarus)
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
out=${RESET_XSIM_OUT:-build/checks/reset_xsim}
mkdir -p "$out"

fail() {
  echo "reset_xsim: FAIL: $*"
  exit 1
}

# design files, from rtl_dir so that a patched copy can stand in
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
sources=()
for file in $files; do
  [ -f "$rtl_dir/${file#rtl/}" ] || fail "missing $rtl_dir/${file#rtl/}"
  sources+=("$rtl_dir/${file#rtl/}")
done
for file in tb/fakeram_256x128.sv tb/reset_xsim_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# Icarus 13 stops on the RTL itself (part selects of loop variables in symbol_router, then an
# internal assertion), so Yosys elaborates it with read_slang and writes plain Verilog. Only proc
# runs, so no optimization removes an unknown. The SRAM stays a black box for the bench's model.
cat > "$out/elaborate.ys" <<EOF
read_slang ${sources[*]} tb/fakeram_256x128.sv --top damodar_peg --blackboxed-module fakeram_256x128
hierarchy -top damodar_peg
proc
bwmuxmap
write_verilog -noattr $out/damodar_peg_rtl.v
EOF
yosys -q -l "$out/yosys.log" "$out/elaborate.ys" > /dev/null 2>&1 \
  || { tail -n 20 "$out/yosys.log"; fail "yosys did not elaborate the RTL"; }

# compile and run
iverilog -g2012 -o "$out/reset_xsim.vvp" -s reset_xsim_tb "$rtl_dir/peg_pkg.sv" "$out/damodar_peg_rtl.v" \
  tb/fakeram_256x128.sv tb/reset_xsim_tb.sv > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; fail "iverilog did not compile the bench"; }

status=0
timeout 900 vvp -n "$out/reset_xsim.vvp" > "$out/run.log" 2>&1 || status=$?
grep '^reset_xsim' "$out/run.log" || true
[ "$status" -eq 0 ] || fail "vvp exited with $status"
tail -n 3 "$out/run.log" | grep -q '^reset_xsim: PASS$' || fail "see $out/run.log"
