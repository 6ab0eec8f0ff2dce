#!/bin/bash
# Four-state reset check under Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${XCHECK_OUT:-build/reset_xcheck}
RTL_DIR=${XCHECK_RTL:-rtl}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p $OUT

# Copy the kit RAM models as the main bench does, without their specify blocks,
# which Icarus cannot parse
for ram in fakeram_256x64 fakeram7_256x32; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    $FLOW_HOME/platforms/asap7/verilog/$ram.v | sed '/^ *specify/,/^ *endspecify/d' > $OUT/$ram.v
  grep -q 'mem\[addr_in\] <= wd_in;' $OUT/$ram.v
  ! grep -q specify $OUT/$ram.v
done

# Build
echo "reset_xcheck: building the bench from $RTL_DIR in $OUT"
RTL="$RTL_DIR/dpd_pkg.sv $(ls $RTL_DIR/*.sv | grep -v dpd_pkg.sv)"
iverilog -g2012 -o $OUT/reset_xcheck_tb.vvp -s reset_xcheck_tb \
  $RTL sim/icg_model.sv sim/fakeram7_64x28.sv $OUT/fakeram_256x64.v $OUT/fakeram7_256x32.v \
  tb/reset_xcheck_tb.sv > $OUT/build.log 2>&1 || { grep -v "sorry: constant selects" $OUT/build.log | tail -20; exit 1; }

# Icarus warns that always_comb blocks with constant part selects are
# sensitive to the whole vector. That only costs speed, so only other
# messages are shown.
if grep -v "sorry: constant selects" $OUT/build.log | grep -q .; then
  grep -v "sorry: constant selects" $OUT/build.log
  echo "reset_xcheck: unexpected compiler messages"
  exit 1
fi

# Run the cases
cases=(
  "together +reg_phase_ps=3137 +lms"
  "register_last +reg_phase_ps=5310 +reg_reset_offset_ps=20000"
  "traffic_first +reg_phase_ps=700 +idle_cycles=0 +seed=5"
)
failed=0
for entry in "${cases[@]}"; do
  read -r name plusargs <<< "$entry"
  echo "reset_xcheck: case $name ($plusargs)"
  start=$(date +%s.%N)
  timeout 900 stdbuf -oL vvp -n $OUT/reset_xcheck_tb.vvp $plusargs 2>&1 | tee $OUT/run.$name.log | grep -v "^reset_xcheck: read\|^reset_xcheck: write" || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(tail -n 2 $OUT/run.$name.log | grep -o "RESET XCHECK [A-Z]*" || true)
  [ "$result" = "RESET XCHECK PASS" ] || { result="RESET XCHECK FAIL"; failed=$((failed + 1)); }
  printf 'reset_xcheck: %-16s %-17s %6.1f s\n' "$name" "$result" "$seconds"
done
echo "reset_xcheck: $(( ${#cases[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
