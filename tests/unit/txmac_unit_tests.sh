#!/bin/sh
# usage: tests/unit/txmac_unit_tests.sh [bench ...], every bench by default
# a bench passes only when it prints its PASS line and exits with status 0
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${UNIT_RTL:-$root/rtl}
unit=$root/tests/unit
out=${UNIT_BUILD:-$root/build/rtl_control/unit}
cells="$unit/txmac_clock_gate_model.sv $unit/txmac_regs_tie_model.sv"

regfile="$rtl/txmac_regfile.sv $root/models/fakeregfile_64x64.sv"

sources() {
  case $1 in
    txmac_calendar_tb) echo "$rtl/txmac_clock_gate.sv $rtl/txmac_calendar.sv" ;;
    txmac_stats_tb) echo "$rtl/txmac_clock_gate.sv $rtl/txmac_stats.sv $regfile" ;;
    txmac_ring_tb) echo "$rtl/txmac_clock_gate.sv $rtl/txmac_sync.sv $rtl/txmac_reset_sync.sv $rtl/txmac_ring.sv $rtl/txmac_regs.sv $rtl/txmac_tie_low.sv $rtl/txmac_calendar.sv $rtl/txmac_stats.sv $regfile" ;;
    *) return 1 ;;
  esac
}

benches=${*:-"txmac_calendar_tb txmac_stats_tb txmac_ring_tb"}
failed=0
for bench in $benches; do
  files=$(sources "$bench") || { echo "FAIL $bench: unknown bench"; failed=1; continue; }
  mkdir -p "$out/$bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j 4 \
      --Mdir "$out/$bench" --top-module "$bench" \
      "$unit/$bench.sv" $cells $files > "$out/$bench/build.log" 2>&1; then
    echo "FAIL $bench: build, see $out/$bench/build.log"
    failed=1
    continue
  fi
  "$out/$bench/V$bench" > "$out/$bench/run.log" 2>&1
  status=$?
  tail -n 6 "$out/$bench/run.log" | grep -E "checks|PASS|FAIL"
  if [ $status -ne 0 ] || ! grep -q "^PASS $bench" "$out/$bench/run.log"; then
    echo "FAIL $bench: see $out/$bench/run.log"
    failed=1
  fi
done
exit $failed
