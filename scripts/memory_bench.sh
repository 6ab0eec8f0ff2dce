#!/bin/bash
# The top's bench at another kernel memory.
#
#   scripts/memory_bench.sh RELEASE M [PLUSARGS...]
#
# RELEASE is "frozen" (the sources in rtl, tb, model and sim) or "adapt"
# (release 1.4's patched copy in build/adapt/src, made by 'make adapt-src').
# The sources are copied to build/memory/RELEASE_mM, KERNEL_MEMORY is set to
# M in the copy's package, the reference model writes the vector cases at
# that M, and the bench is built and run there, once for each plusargs entry
# of the release's design configuration (or for the PLUSARGS given). It exits
# 0 only when every run ends in BENCH PASS.
#
# MUTANT, when set, names a file of the form
#   file: rtl/NAME.sv
#   old: LINE
#   new: LINE
# (lines starting with # are comments). The one line of the copy's file that
# equals LINE after its indent is replaced before the build, and the folder
# gets the suffix _mutant. The change must apply exactly once.
#
# Exit codes: 0 when every run passes, 1 when a run fails, 2 when the copy,
# the cases or the build could not be made.
#
# The bench is compiled with -O0 (BENCH_FLAGS replaces it): the C++ of the
# whole top at the default -Os takes over five minutes, at -O0 under two.
set -euo pipefail
trap 'exit 2' ERR
cd "$(dirname "$0")/.."
ROOT=$PWD

RELEASE=${1:?release: frozen or adapt}
M=${2:?kernel memory}
shift 2

case "$RELEASE" in
  frozen) SRC=$ROOT; CONFIG=$ROOT/design.json; CASES_LINE='' ;;
  adapt)  SRC=$ROOT/build/adapt/src; CONFIG=$ROOT/eco/adapt/design.json
          CASES_LINE='  localparam string CASES = "build/adapt/src/tests/cases";' ;;
  *) echo "memory_bench: unknown release $RELEASE" >&2; exit 2 ;;
esac
case "$M" in
  3|4|5) ;;
  *) echo "memory_bench: kernel memory $M outside 3..5" >&2; exit 2 ;;
esac
for dir in rtl tb model sim; do
  [ -d "$SRC/$dir" ] || { echo "memory_bench: $SRC/$dir missing" >&2; exit 2; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "memory_bench: FLOW_HOME not set" >&2; exit 2; }

OUT=$ROOT/build/memory/${RELEASE}_m$M${MUTANT:+_mutant}
rm -rf "$OUT"
mkdir -p "$OUT/tests/cases"
cp -r "$SRC/rtl" "$SRC/tb" "$SRC/model" "$SRC/sim" "$OUT/"

# Set the kernel memory, and check that the package says so
sed -i -E "s/^(\s*localparam int KERNEL_MEMORY = )[0-9]+;/\1$M;/" "$OUT/rtl/dpd_pkg.sv"
[ "$(grep -c -E "^\s*localparam int KERNEL_MEMORY = $M;" "$OUT/rtl/dpd_pkg.sv")" = 1 ] ||
  { echo "memory_bench: KERNEL_MEMORY not set to $M" >&2; exit 2; }

# Release 1.4's bench reads its cases from the patched copy's folder; here
# it reads them from this copy's.
if [ -n "$CASES_LINE" ]; then
  [ "$(grep -c -F -x "$CASES_LINE" "$OUT/tb/abancay_dpd_tb.sv")" = 1 ] ||
    { echo "memory_bench: the bench's CASES line was not found" >&2; exit 2; }
  sed -i 's|^  localparam string CASES = "build/adapt/src/tests/cases";$|  localparam string CASES = "tests/cases";|' \
    "$OUT/tb/abancay_dpd_tb.sv"
fi

# An optional one-line change to the RTL, for a run that must fail
if [ -n "${MUTANT:-}" ]; then
  python3 - "$OUT" "$MUTANT" <<'EOF' || exit 2
import sys
from pathlib import Path
out, case = sys.argv[1:]
fields = {}
for line in Path(case).read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    key, sep, value = line.partition(":")
    if not sep or key not in ("file", "old", "new") or key in fields:
        sys.exit(f"memory_bench: {case}: cannot read line {line!r}")
    fields[key] = value.strip()
if set(fields) != {"file", "old", "new"} or not fields["file"].startswith("rtl/"):
    sys.exit(f"memory_bench: {case}: needs file (under rtl/), old and new")
path = Path(out) / fields["file"]
lines = path.read_text().split("\n")
hits = [n for n, line in enumerate(lines) if line.strip() == fields["old"]]
if len(hits) != 1:
    sys.exit(f"memory_bench: {len(hits)} lines of {fields['file']} equal {fields['old']!r}")
n = hits[0]
lines[n] = lines[n][: len(lines[n]) - len(lines[n].lstrip())] + fields["new"]
path.write_text("\n".join(lines))
print(f"memory_bench: mutant at {fields['file']} line {n + 1}: {fields['new']}")
EOF
fi

# Vector cases at this kernel memory, from the copy's model
(cd "$OUT" && python3 model/dpd_model.py generate --out tests/cases > "$OUT/generate.log")
[ "$(grep -v '^//' "$OUT/tests/cases/datapath_config.hex" | head -n 1)" = "$M" ] ||
  { echo "memory_bench: the cases were not written for M = $M" >&2; exit 2; }

# Kit RAM models with a plain write, since the kit's models OR a write into the old word
for ram in fakeram_256x64 fakeram7_256x32; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > "$OUT/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$OUT/$ram.v"
done

echo "memory_bench: $RELEASE at KERNEL_MEMORY $M, building in $OUT/obj"
RTL=$(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
print(" ".join("rtl/" + f.split("/rtl/")[-1].removeprefix("rtl/") for f in files))' "$CONFIG")
(cd "$OUT" && verilator --binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module abancay_dpd_tb ${BENCH_FLAGS--CFLAGS -O0} \
  -Mdir obj -o abancay_dpd_tb \
  $RTL sim/icg_model.sv sim/fakeram7_64x28.sv fakeram_256x64.v fakeram7_256x32.v \
  tb/abancay_dpd_tb.sv > build.log 2>&1) || { tail -20 "$OUT/build.log"; exit 2; }

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$CONFIG")
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$CONFIG")
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$OUT/run.$name.log"
  start=$(date +%s%N)
  status=0
  (cd "$OUT" && timeout 300 obj/abancay_dpd_tb $run +period_ns=$period > "$log" 2>&1) || status=$?
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  result=$(grep -v "^- " "$log" | tail -n 1 || true)
  if [ $status -ne 0 ] || [ "$result" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    result="BENCH FAIL (exit $status)"
    failed=$((failed + 1))
  fi
  printf '%-8s M=%s %-40s %-20s %4d.%03d s\n' "$RELEASE" "$M" "$name" "$result" $((ms / 1000)) $((ms % 1000))
done
printf 'memory_bench: %s at KERNEL_MEMORY %s: %d passed, %d failed\n' "$RELEASE" "$M" $(( ${#runs[@]} - failed )) $failed
if [ $failed -ne 0 ]; then exit 1; fi
