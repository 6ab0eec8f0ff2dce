#!/usr/bin/env bash
# What-if of smaller clock leaves and RVT clock cells on a tile's sign-off run
# (run E17): scripts/clock_whatif.sh RUN_DIR SLEW_PS OUT_DIR
#
# RUN_DIR is a finished sign-off run of the tile (for example
# build/signoff/dpd_tile_recovery). Its power/clocks.tcl is the TT session
# that the run's clocks check used; its set-up, up to the constraints, is put
# in front of scripts/clock_whatif.tcl. The WHATIF lines go to standard output
# and to OUT_DIR/whatif.log. Any missing file or line fails.
set -euo pipefail
run=${1:?run folder}
slew=${2:?slew limit in ps}
out=${3:?output folder}
session=$run/power/clocks.tcl
activity=$(realpath -m "$run/activity/activity.tcl")
for file in "$session" "$activity" scripts/clock_whatif.tcl; do
  [ -f "$file" ] || { echo "clock_whatif: $file is missing" >&2; exit 1; }
done
grep -qx '::so::constrain' "$session" || { echo "clock_whatif: no '::so::constrain' line in $session" >&2; exit 1; }
mkdir -p "$out"
{
  sed -n '1,/^::so::constrain$/p' "$session"
  cat scripts/clock_whatif.tcl
  echo '} ::so::error]} { puts "Error: $::so::error"; exit 1 }'
} > "$out/whatif.tcl"
WHATIF_ACTIVITY=$activity WHATIF_SLEW_PS=$slew \
  openroad -no_init -no_splash -exit -threads 2 "$out/whatif.tcl" > "$out/whatif.log" 2>&1 || {
  tail -5 "$out/whatif.log" >&2; echo "clock_whatif: openroad failed" >&2; exit 1; }
grep '^WHATIF' "$out/whatif.log"
grep -qx 'WHATIF done' "$out/whatif.log" || { echo "clock_whatif: the session did not finish" >&2; exit 1; }
