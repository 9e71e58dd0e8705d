#!/bin/sh
# Where the hold buffers in front of the SRAM macros sit, in A0's and the
# grade's final databases (scripts/trace_macro_hold.tcl with each one's
# SPEF), one thread each, side by side. A report: it stops with status 1
# when a database, a SPEF or a report line is missing.
#   sh scripts/trace_macro_hold.sh [BUILD]
# BUILD is the build folder that holds flow/ and 1g25/ (default: build).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "${1:-$root/build}" && pwd) || exit 1
out=$build/trace_macro_hold
mkdir -p "$out"
: "${FLOW_HOME:?FLOW_HOME is not set}"
run() {
  # $1 name, $2 flow configuration, $3 flow work folder
  results=$3/results/asap7/txmac/base
  for file in "$results/6_final.odb" "$results/6_final.spef"; do
    if [ ! -r "$file" ]; then
      echo "FAIL macro hold trace: no readable $file" | tee "$out/$1.log"
      return 1
    fi
  done
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$2" WORK_HOME="$out/$1" \
    NUM_CORES=1 CAL_SLOTS=40 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*' \
    run RUN_SCRIPT="$root/scripts/trace_macro_hold.tcl" RUN_LOG_NAME_STEM=trace_macro_hold \
    ODB_FILE="$results/6_final.odb" HOLD_PARASITICS="$results/6_final.spef" > "$out/$1.log" 2>&1 || return 1
  # the flow's run target returns tee's status, so the log decides
  if grep -q '^FAIL' "$out/$1.log"; then grep '^FAIL' "$out/$1.log"; return 1; fi
  grep -q '^macro data inputs by bus' "$out/$1.log" && grep -q '^cells that drive' "$out/$1.log" || return 1
  sed -n '/^mean clock latency/,$p' "$out/$1.log" > "$out/$1.txt"
}
run a0 "$root/flow/config.mk" "$build/flow" & a0=$!
run grade "$root/grade/1g25/config.mk" "$build/1g25/flow" & grade=$!
status=0
wait $a0 || { echo "FAIL macro hold trace: A0 (see $out/a0.log)"; status=1; }
wait $grade || { echo "FAIL macro hold trace: grade (see $out/grade.log)"; status=1; }
[ $status -eq 0 ] && echo "macro hold trace: $out/a0.txt $out/grade.txt"
exit $status
