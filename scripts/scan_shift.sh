#!/bin/bash
set -uo pipefail

fail() {
  echo "SCAN SHIFT FAIL cannot run: $*"
  exit 1
}

# INPUTS
# SCAN_LEVEL names the netlist's top module, copy_engine or copy_top. SCAN_NETLISTS lists the netlists it needs (for
# copy_top, the top's and the partition's), and SCAN_MAP the level's chain map.
for name in SCAN_LEVEL SCAN_NETLISTS SCAN_MAP SCAN_WORK FLOW_HOME; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
for file in $SCAN_NETLISTS $SCAN_MAP; do
  [ -r "$file" ] || fail "$file is not readable"
done
case $SCAN_LEVEL in
  copy_engine) top=0 ;;
  copy_top) top=1 ;;
  *) fail "unknown level $SCAN_LEVEL" ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$SCAN_WORK/cells"

# CELL MODELS
# Run-time copies of the kit's models, physical cells included, for every threshold flavour in the netlists. Flops
# and latches get 20 ps from clock to output, while gates and the clock tree stay at zero delay, so that a flop behind
# a deeper branch of the tree never takes its neighbour's new bit in the same time step.
for family in AO INVBUF OA SIMPLE SEQ empty; do
  source_file=$(ls "$kit"/asap7sc7p5t_${family}_RVT_TT_*.v "$kit"/$family.v 2>/dev/null | head -1)
  [ -n "$source_file" ] || fail "no $family model under $kit"
  for flavor in R L SL; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" -e 's/^(\s*)buf \((QN?),/\1buf #(0.02) (\2,/' "$source_file" \
      > "$SCAN_WORK/cells/${family}_$flavor.v"
  done
done

# CHAIN TABLE
# Port, length, inversion and phase of every chain in the map. A chain that crosses phases through a lockup latch is
# read and driven on the phase of its last flop.
scan_ports=$(grep -m1 -oE 'input \[[0-9]+:0\] scan_in;' $(echo $SCAN_NETLISTS | cut -d' ' -f1) | grep -oE '[0-9]+' | head -1)
[ -n "$scan_ports" ] || fail "no scan_in port in $(echo $SCAN_NETLISTS | cut -d' ' -f1)"
scan_ports=$((scan_ports + 1))
awk '
  $1 ~ /^[0-9]+$/ && $2 ~ /^scan_in\[/ {
    port = $2; gsub(/[^0-9]/, "", port)
    count = split($4, phases, ">"); last = phases[count]
    if (last == "clk") phase = 0
    else if (last ~ /^shift_clk_[0-3]$/) phase = substr(last, 11)
    else phase = -1
    print port, $5, ($6 == "yes"), phase
  }' "$SCAN_MAP" > "$SCAN_WORK/chains.table"
[ -s "$SCAN_WORK/chains.table" ] || fail "$SCAN_MAP lists no chains"

# BUILD AND RUN
echo "Compiling $SCAN_NETLISTS with $scan_ports scan ports"
start=$(date +%s)
iverilog -g2012 -o "$SCAN_WORK/scan_shift.vvp" -s scan_shift -P scan_shift.TOP=$top -P scan_shift.PORTS=$scan_ports \
  "$root/scripts/scan_shift.sv" $SCAN_NETLISTS "$root/models/fakeregfile_128x64.sv" "$SCAN_WORK"/cells/*.v \
  > "$SCAN_WORK/compile.log" 2>&1
status=$?
grep -v "ifnone with an edge-sensitive path" "$SCAN_WORK/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped, see $SCAN_WORK/compile.log"
compiled=$(date +%s)
vvp -n "$SCAN_WORK/scan_shift.vvp" +chains="$SCAN_WORK/chains.table" +seed=${SCAN_SEED:-1} | tee "$SCAN_WORK/scan_shift.log"
finished=$(date +%s)
echo "Compile $((compiled - start)) s, simulation $((finished - compiled)) s"
grep -q "^SCAN SHIFT PASS" "$SCAN_WORK/scan_shift.log"
