#!/bin/sh
# usage: grade/1g25/proof/equivalence.sh B0_RTL GRADE_RTL RELATION WORK
# Run from the repository root. RELATION is the header that names the
# grade's count field and its carriers.
set -u
b0_rtl=$1
grade_rtl=$2
relation=$3
work=$4
proof=grade/1g25/proof

for file in "$b0_rtl/txmac_merge.sv" "$grade_rtl/txmac_merge.sv" "$relation"; do
  [ -f "$file" ] || { echo "EQUIVALENCE FAIL: missing $file"; exit 1; }
done

# only the merge unit may differ, so that its ports stand for the top's
for file in "$b0_rtl"/*.sv "$grade_rtl"/*.sv; do
  name=$(basename "$file")
  [ "$name" = txmac_merge.sv ] && continue
  cmp -s "$b0_rtl/$name" "$grade_rtl/$name" \
    || { echo "EQUIVALENCE FAIL: $name differs between B0 and the grade, the miter covers the merge unit only"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work/rtl"
python3 grade/1g25/lockstep/prefix.py b0 "$b0_rtl" "$work/rtl" > /dev/null || exit 1
python3 grade/1g25/lockstep/prefix.py grade "$grade_rtl" "$work/rtl" > /dev/null || exit 1

sources=""
for side in b0 grade; do
  for unit in merge crc clock_gate context regfile; do
    sources="$sources $work/rtl/${side}_txmac_$unit.sv"
  done
done

yosys -q -l "$work/prepare.log" -p "read_slang --single-unit --top equivalence_check $relation $sources \
  $proof/icg_blackbox.sv $proof/tracked_regfile.sv $proof/equivalence.sv; \
  hierarchy -top equivalence_check; \
  setundef -anyconst */a:anyconst %ci1; setundef -anyseq */a:anyseq %ci1; \
  proc; flatten; opt_clean; write_rtlil $work/flat.il" \
  || { echo "EQUIVALENCE FAIL: yosys, see $work/prepare.log"; exit 1; }
python3 $proof/gate_enable.py "$work/flat.il" "$work/gated.il" || { echo "EQUIVALENCE FAIL: clock gates"; exit 1; }
python3 $proof/relate.py "$work/gated.il" "$work/equivalence.il" u_b0_merge,u_b0_context u_grade_merge,u_grade_context \
  --skip u_b0_merge.r1_fields_q u_b0_merge.r2_fields_q u_b0_merge.r3_fields_q u_b0_merge.r4_fields_q \
  u_b0_merge.write_data_q u_b0_merge.history_q u_b0_merge.r2_count_q u_b0_merge.r2_shift_q \
  u_b0_context.u_bank7.u_macro.tracked_word u_b0_context.u_bank7.u_macro.rdata_out \
  || { echo "EQUIVALENCE FAIL: state relation"; exit 1; }

cp $proof/equivalence.sby "$work/"
(cd "$work" && timeout 2700 sby -f equivalence.sby) > "$work/sby.log" 2>&1
tail -n 4 "$work/sby.log"
if grep -q "DONE (PASS" "$work/sby.log"; then
  echo "EQUIVALENCE PASS"
  exit 0
fi
echo "EQUIVALENCE FAIL: no PASS from sby, see $work/sby.log"
exit 1
