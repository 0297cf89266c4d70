#!/bin/bash
set -uo pipefail

fail() {
  echo "RESET FOUR STATE FAIL cannot run: $*"
  exit 1
}

# INPUTS
# RESET_SOURCE is the tree whose rtl/ is simulated, the checkout itself unless a changed copy is given.
root=$(cd "$(dirname "$0")/.." && pwd)
source_root=${RESET_SOURCE:-$root}
for name in RESET_WORK FLOW_HOME; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
mkdir -p "$RESET_WORK"
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/copy_top.json" "$source_root") || fail "cannot read the file list in designs/copy_top.json"
for file in $files; do
  [ -r "$file" ] || fail "$file is not readable"
done
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

# ELABORATION
# The synthesis front end elaborates the RTL, since Icarus reads neither the concurrent assertions nor every
# generate construct in it. Processes become plain registers and multiplexers without optimization, so every unknown
# that the RTL can hold survives. The kit cells behind the wrappers stay instances of the kit's own models.
echo "Elaborating $source_root/rtl"
yosys -q -l "$RESET_WORK/elaborate.log" -p "
  read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $liberty/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
  read_liberty -lib $liberty/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz $liberty/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz
  read_liberty -lib $liberty/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
  read_slang --ignore-assertions --top copy_top --blackboxed-module fakeregfile_128x64 $files $root/models/fakeregfile_128x64.sv
  hierarchy -top copy_top
  proc
  flatten
  opt_clean
  write_verilog -noattr $RESET_WORK/copy_top_elaborated.v
" || fail "yosys stopped, see $RESET_WORK/elaborate.log"

# SIMULATION
iverilog -g2012 -o "$RESET_WORK/reset_four_state.vvp" -s reset_four_state "$root/scripts/reset_four_state.sv" \
  "$RESET_WORK/copy_top_elaborated.v" "$root/models/fakeregfile_128x64.sv" "$kit"/asap7sc7p5t_{SEQ,INVBUF,AO,OA,SIMPLE}_RVT_TT_*.v \
  > "$RESET_WORK/compile.log" 2>&1
status=$?
grep -v "ifnone with an edge-sensitive path" "$RESET_WORK/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped, see $RESET_WORK/compile.log"
vvp -n "$RESET_WORK/reset_four_state.vvp" | tee "$RESET_WORK/reset_four_state.log"
grep -q "^RESET FOUR STATE PASS" "$RESET_WORK/reset_four_state.log"
