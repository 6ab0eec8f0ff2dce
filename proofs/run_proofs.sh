#!/bin/bash
# Equivalence proofs of the top's mutant survivors
set -uo pipefail
cd "$(dirname "$0")/.."
ROOT=$PWD
OUT=${PROOF_OUT:-build/proofs}
PYTHON=${PYTHON:-python3}

PROOFS="accept table squelch"
BAD="bad_accept bad_table bad_feeder bad_cone"
if [ $# -eq 0 ]; then
  set -- $PROOFS
fi
for name in "$@"; do
  case " $PROOFS $BAD " in
    *" $name "*) ;;
    *) echo "usage: proofs/run_proofs.sh [$PROOFS $BAD]"; echo "FAIL"; exit 2 ;;
  esac
done

# Check the tools
for tool in yosys sby yosys-abc yices-smt2 "$PYTHON"; do
  if ! command -v "$tool" > /dev/null; then
    echo "proofs: $tool not found"
    echo "FAIL"
    exit 2
  fi
done

mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)
# Take the RTL from a design file, the frozen one unless PROOF_DESIGN names another
DESIGN=${PROOF_DESIGN:-design.json}
RTL=$($PYTHON -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN")
FEEDER=$(for f in $RTL; do case $f in */dpd_feeder.sv) echo "$f" ;; esac; done)
if [ -z "$RTL" ] || [ ! -f "$FEEDER" ]; then
  echo "proofs: no RTL files or no dpd_feeder.sv in $DESIGN"
  echo "FAIL"
  exit 2
fi
RTL_DIR=$(dirname "$FEEDER")
echo "proofs: RTL of $DESIGN"
RTL_NAMES=$(for f in $RTL; do basename "$f"; done | tr '\n' ' ')
failed=0
unrun=0

# Copy the feeder with one change on one line, as module dpd_feeder_mutant
mutate_feeder() {
  local line=$1 old=$2 new=$3 target=$4
  if [ "$(sed -n "${line}p" "$FEEDER" | grep -cF -- "$old")" != 1 ]; then
    echo "proofs: line $line of $FEEDER no longer holds \"$old\""
    return 1
  fi
  awk -v line="$line" -v old="$old" -v new="$new" \
    'NR == line { i = index($0, old); $0 = substr($0, 1, i - 1) new substr($0, i + length(old)) } { print }' \
    "$FEEDER" | sed 's/^module dpd_feeder$/module dpd_feeder_mutant/' > "$target"
  [ "$(grep -c '^module dpd_feeder_mutant$' "$target")" = 1 ] && [ "$(diff "$FEEDER" "$target" | grep -c '^>')" = 2 ]
}

# Run one sby task and sort its status into passed, failed and not run
run_sby() {
  local file=$1 task=$2 label=$3 start status
  start=$(date +%s)
  echo "proof $task: $label"
  sby -f -d "$OUT/$task" "$file" "$task" > "$OUT/$task.log" 2>&1
  status=$?
  grep -h "summary: \|DONE" "$OUT/$task.log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] */  /'
  case $status in
    0) echo "proof $task: PASS in $(( $(date +%s) - start )) s" ;;
    16) echo "proof $task: could not run, see $OUT/$task.log"; unrun=$((unrun + 1)) ;;
    *) echo "proof $task: FAIL in $(( $(date +%s) - start )) s, see $OUT/$task.log"; failed=$((failed + 1)) ;;
  esac
}

# Mutants 107 and 100 on the whole top, with the SRAM outputs and the register port's requests cut free
write_lms_update() {
  local files
  files=$(for f in $RTL; do echo "$ROOT/$f"; done)
  cat > "$OUT/lms_update.sby" << EOF
[tasks]
accept
table
bad_accept
bad_table

[options]
mode prove
depth 3
timeout 1800

[engines]
smtbmc yices

[script]
accept: read_slang -G MUTANT=107 sram_blackbox.sv icg_model.sv $RTL_NAMES lms_update.sv --top lms_update
table: read_slang -G MUTANT=100 sram_blackbox.sv icg_model.sv $RTL_NAMES lms_update.sv --top lms_update
bad_accept: read_slang -G MUTANT=1071 sram_blackbox.sv icg_model.sv $RTL_NAMES lms_update.sv --top lms_update
bad_table: read_slang -G MUTANT=1001 sram_blackbox.sv icg_model.sv $RTL_NAMES lms_update.sv --top lms_update
hierarchy -top lms_update
proc
select -assert-count 4 t:fakeram*
cutpoint -blackbox
select -assert-count 4 w:u_dut.request_level w:u_dut.request_write w:u_dut.request_addr w:u_dut.request_wdata
cutpoint w:u_dut.request_level w:u_dut.request_write w:u_dut.request_addr w:u_dut.request_wdata
opt_clean
formalff -declockgate
opt_clean
stat

[files]
$ROOT/proofs/lms_update.sv
$ROOT/proofs/sram_blackbox.sv
$ROOT/sim/icg_model.sv
$files
EOF
}

# Mutant 12: the feeder against its mutant, and a feedthrough and a lane against copies with free squelch symbols
write_squelch() {
  cat > "$OUT/squelch.sby" << EOF
[tasks]
feeder
feedthrough
lane
bad_feeder

[options]
mode prove
feeder: depth 12
bad_feeder: depth 12
feedthrough: depth 3
lane: depth 4
timeout 1800

[engines]
feeder: smtbmc yices
bad_feeder: smtbmc yices
feedthrough: smtbmc yices
lane: abc pdr

[script]
read_slang dpd_pkg.sv dpd_feeder.sv dpd_feeder_mutant.sv dpd_tile_ft.sv dpd_lane.sv squelch_pairs.sv
feeder: hierarchy -top feeder_pair
bad_feeder: hierarchy -top feeder_pair
feedthrough: hierarchy -top feedthrough_pair
lane: hierarchy -top lane_pair
proc
opt -full
stat

[files]
$ROOT/proofs/squelch_pairs.sv
$ROOT/$RTL_DIR/dpd_pkg.sv
$ROOT/$FEEDER
$ROOT/$RTL_DIR/dpd_tile_ft.sv
$ROOT/$RTL_DIR/dpd_lane.sv
feeder: dpd_feeder_mutant.sv $OUT/mutant/dpd_feeder_mutant.sv
feedthrough: dpd_feeder_mutant.sv $OUT/mutant/dpd_feeder_mutant.sv
lane: dpd_feeder_mutant.sv $OUT/mutant/dpd_feeder_mutant.sv
bad_feeder: dpd_feeder_mutant.sv $OUT/bad/dpd_feeder_mutant.sv
EOF
}

# Follow the feeder's bit of a squelch word through the top, with the tiles as black boxes
run_cone() {
  local task=$1 bit=$2 label=$3 start status
  local files
  files=$(for f in $RTL; do case $(basename "$f") in dpd_tile.sv|dpd_tile_ft.sv|dpd_coef_bank.sv|dpd_lane.sv) ;; *) echo "$f" ;; esac; done | tr '\n' ' ')
  start=$(date +%s)
  echo "proof $task: $label"
  mkdir -p "$OUT/cone"
  if ! yosys -q -l "$OUT/cone/yosys.log" -p "read_slang sim/icg_model.sv proofs/sram_columns.sv proofs/tile_blackbox.sv $files --top abancay_dpd; hierarchy -top abancay_dpd; proc; flatten; memory -nomap; memory_map; opt -fast; techmap; opt_clean; select -assert-count 8 t:dpd_tile; write_json $OUT/cone/top.json" > /dev/null 2>&1; then
    echo "proof $task: could not run, see $OUT/cone/yosys.log"
    unrun=$((unrun + 1))
    return
  fi
  $PYTHON proofs/cone.py "$OUT/cone/top.json" --top abancay_dpd --start "u_feeder.in_data:$bit" \
    --forbid u_capture.read --forbid capture_ --forbid u_lms. --forbid u_coef_master. --forbid u_regfile. --forbid u_regport. \
    > "$OUT/$task.log" 2>&1
  status=$?
  sed 's/^/  /' "$OUT/$task.log"
  case $status in
    0) echo "proof $task: PASS in $(( $(date +%s) - start )) s" ;;
    1) echo "proof $task: FAIL in $(( $(date +%s) - start )) s"; failed=$((failed + 1)) ;;
    *) echo "proof $task: could not run"; unrun=$((unrun + 1)) ;;
  esac
}

for name in "$@"; do
  case $name in
    accept|bad_accept)
      write_lms_update
      if [ $name = accept ]; then label="mutant 107, 'entry_3 == sent_count' stuck at 1 in output_accept"; else label="that operand stuck at 0, which must fail"; fi
      run_sby "$OUT/lms_update.sby" $name "$label"
      ;;
    table|bad_table)
      write_lms_update
      if [ $name = table ]; then label="mutant 100, 'walking' stuck at 1 in the table-sum write select"; else label="the clear lost from that write select, which must fail"; fi
      run_sby "$OUT/lms_update.sby" $name "$label"
      ;;
    squelch)
      mkdir -p "$OUT/mutant"
      if ! mutate_feeder 35 ": '0;" ": 96'h008000000000000000000000;" "$OUT/mutant/dpd_feeder_mutant.sv"; then
        echo "proof squelch: could not make mutant 12"
        unrun=$((unrun + 1))
        continue
      fi
      write_squelch
      run_sby "$OUT/squelch.sby" feeder "mutant 12, bit 87 of the squelch word set: the feeder's outputs differ only in squelched symbols"
      run_sby "$OUT/squelch.sby" feedthrough "a feedthrough keeps every symbol that differs in an invalid slot"
      run_sby "$OUT/squelch.sby" lane "a lane's code does not depend on its invalid symbols"
      run_cone cone 87 "the feeder's bit 87 reaches only the tiles"
      ;;
    bad_feeder)
      mkdir -p "$OUT/bad"
      if ! mutate_feeder 35 "? sym_data :" "? sym_data ^ (96'd1 << 87) :" "$OUT/bad/dpd_feeder_mutant.sv"; then
        echo "proof bad_feeder: could not make the mutant"
        unrun=$((unrun + 1))
        continue
      fi
      write_squelch
      run_sby "$OUT/squelch.sby" bad_feeder "bit 87 of an accepted word inverted, which must fail"
      ;;
    bad_cone)
      run_cone bad_cone 79 "the feeder's bit 79, inside the window of error sample 1, which must fail"
      ;;
  esac
done

if [ $unrun -gt 0 ]; then
  echo "proofs: $unrun could not run, $failed failed"
  echo "FAIL"
  exit 2
fi
if [ $failed -gt 0 ]; then
  echo "proofs: $failed failed"
  echo "FAIL"
  exit 1
fi
echo "PASS"
