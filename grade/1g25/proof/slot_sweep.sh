#!/bin/sh
# usage: grade/1g25/proof/slot_sweep.sh B0_RTL WORK [prove|bmc|cover]
# Run from the repository root. Passes only on a PASS from sby, which in cover
# mode means that a slot was reached.
set -u
rtl=$1
work=$2
mode=${3:-prove}
proof=grade/1g25/proof

for unit in calendar context regs clock_gate regfile; do
  [ -f "$rtl/txmac_$unit.sv" ] || { echo "SLOT SWEEP FAIL: missing $rtl/txmac_$unit.sv"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
yosys -q -l "$work/prepare.log" -p "read_slang --single-unit --top slot_sweep_check \
  $rtl/txmac_calendar.sv $rtl/txmac_context.sv $rtl/txmac_regs.sv $rtl/txmac_sync.sv \
  $rtl/txmac_clock_gate.sv $rtl/txmac_regfile.sv \
  $proof/icg_blackbox.sv $proof/tracked_regfile.sv $proof/slot_sweep.sv; \
  hierarchy -top slot_sweep_check; \
  setundef -anyconst */a:anyconst %ci1; setundef -anyseq */a:anyseq %ci1; \
  proc; flatten; opt_clean; write_rtlil $work/flat.il" \
  || { echo "SLOT SWEEP FAIL: yosys, see $work/prepare.log"; exit 1; }
python3 $proof/gate_enable.py "$work/flat.il" "$work/slot_sweep.il" || { echo "SLOT SWEEP FAIL: clock gates"; exit 1; }

cp $proof/slot_sweep.sby "$work/"
(cd "$work" && timeout 1800 sby -f slot_sweep.sby "$mode") > "$work/sby_$mode.log" 2>&1
tail -n 3 "$work/sby_$mode.log"
if grep -q "DONE (PASS" "$work/sby_$mode.log"; then
  echo "SLOT SWEEP PASS ($mode)"
  exit 0
fi
echo "SLOT SWEEP FAIL ($mode): no PASS from sby, see $work/sby_$mode.log"
exit 1
