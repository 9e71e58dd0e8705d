#!/bin/sh
# usage: grade/1g25/proof/invariant.sh B0_RTL WORK [prove|bmc]
# Run from the repository root. Passes only on a PASS from sby.
set -u
rtl=$1
work=$2
mode=${3:-prove}
proof=grade/1g25/proof

for unit in merge crc clock_gate context regfile; do
  [ -f "$rtl/txmac_$unit.sv" ] || { echo "INVARIANT FAIL: missing $rtl/txmac_$unit.sv"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
yosys -q -l "$work/prepare.log" -p "read_slang --single-unit --top invariant_check \
  $proof/lemmas.svh $rtl/txmac_merge.sv $rtl/txmac_crc.sv $rtl/txmac_clock_gate.sv $rtl/txmac_context.sv $rtl/txmac_regfile.sv \
  $proof/icg_blackbox.sv $proof/tracked_regfile.sv $proof/invariant.sv; \
  hierarchy -top invariant_check; \
  setundef -anyconst */a:anyconst %ci1; setundef -anyseq */a:anyseq %ci1; \
  proc; flatten; opt_clean; write_rtlil $work/flat.il" \
  || { echo "INVARIANT FAIL: yosys, see $work/prepare.log"; exit 1; }
python3 $proof/gate_enable.py "$work/flat.il" "$work/invariant.il" || { echo "INVARIANT FAIL: clock gates"; exit 1; }

cp $proof/invariant.sby "$work/"
(cd "$work" && timeout 1800 sby -f invariant.sby "$mode") > "$work/sby_$mode.log" 2>&1
tail -n 3 "$work/sby_$mode.log"
if grep -q "DONE (PASS" "$work/sby_$mode.log"; then
  echo "INVARIANT PASS ($mode)"
  exit 0
fi
echo "INVARIANT FAIL ($mode): no PASS from sby, see $work/sby_$mode.log"
exit 1
