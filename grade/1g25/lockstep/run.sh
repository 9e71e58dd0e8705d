#!/bin/sh
# usage: grade/1g25/lockstep/run.sh B0_RTL GRADE_RTL BENCH_DIR WORK [JOBS]
# Run from the repository root. Builds B0's bench around the lockstep wrapper
# and runs every test at both bench clocks; exits non-zero on any miss.
set -u
b0_rtl=$1
grade_rtl=$2
bench=$3
work=$4
jobs=${5:-4}
tests="workload min_frames spacing skip_close overflow swap core_reset reset_sweep ring errors open_after_abort counter_read_busy"
periods="0.8888 0.8"

for folder in "$b0_rtl" "$grade_rtl" "$bench"; do
  ls "$folder"/*.sv > /dev/null 2>&1 || { echo "LOCKSTEP FAIL: no sources in $folder"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work/rtl" "$work/runs"
python3 grade/1g25/lockstep/prefix.py b0 "$b0_rtl" "$work/rtl" || exit 1
python3 grade/1g25/lockstep/prefix.py grade "$grade_rtl" "$work/rtl" || exit 1

# the two copies share the macro and clock gate models
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module txmac_tb -Mdir "$work/obj_dir" \
  models/fakeregfile_64x64.sv tests/unit/txmac_clock_gate_model.sv \
  "$work"/rtl/*.sv grade/1g25/lockstep/txmac_lockstep.sv \
  "$bench/txmac_model.sv" "$bench/txmac_traffic.sv" "$bench/txmac_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; echo "LOCKSTEP FAIL: build, see $work/build.log"; exit 1; }

for period in $periods; do
  for test in $tests; do
    echo "$test $period"
  done
done | xargs -P "$jobs" -n 2 sh -c \
  'timeout 900 "$0/obj_dir/Vtxmac_tb" +test=$1 +period_ns=$2 > "$0/runs/$1_$2.log" 2>&1; echo $? > "$0/runs/$1_$2.rc"' "$work"

status=0
printf "%-12s %-7s %-6s %s\n" test period result "core cycles compared"
for period in $periods; do
  for test in $tests; do
    log=$work/runs/${test}_$period.log
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
    summary=$(grep -E "^LOCKSTEP [0-9]+ core cycles" "$log" | tail -n 1)
    cycles=$(echo "$summary" | awk '{print $2}')
    misses=$(echo "$summary" | awk '{print $9 + $12}')
    if [ "$verdict" = "BENCH PASS" ] && [ -n "$summary" ] && [ "$misses" = "0" ] && ! grep -q "^LOCKSTEP \(MISMATCH\|INVARIANT\)" "$log"; then
      result=pass
    else
      result=FAIL
      status=1
      grep -m 3 -E "^LOCKSTEP (MISMATCH|INVARIANT)|^mismatch|^BENCH FAIL" "$log" | sed 's/^/    /'
    fi
    printf "%-12s %-7s %-6s %s\n" "$test" "$period" "$result" "${cycles:-none}"
  done
done
runs=$(( $(echo $tests | wc -w) * $(echo $periods | wc -w) ))
[ $status -eq 0 ] && echo "LOCKSTEP PASS: $runs runs" || echo "LOCKSTEP FAIL"
exit $status
