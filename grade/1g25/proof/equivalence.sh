#!/bin/sh
# usage: grade/1g25/proof/equivalence.sh B0_RTL GRADE_RTL RELATION WORK
# Run from the repository root. RELATION is the table that maps B0's
# registers to the grade's.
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

# flatten both copies
yosys -q -l "$work/prepare.log" -p "read_slang --single-unit --top equivalence_check $proof/lemmas.svh $sources \
  $proof/icg_blackbox.sv $proof/tracked_regfile.sv $proof/equivalence.sv; \
  hierarchy -top equivalence_check; \
  setundef -anyconst */a:anyconst %ci1; setundef -anyseq */a:anyseq %ci1; \
  proc; flatten; opt_clean; write_rtlil $work/flat.il" \
  || { echo "EQUIVALENCE FAIL: yosys, see $work/prepare.log"; exit 1; }
python3 $proof/gate_enable.py "$work/flat.il" "$work/gated.il" || { echo "EQUIVALENCE FAIL: clock gates"; exit 1; }
yosys -q -l "$work/unmap.log" -p "read_rtlil $work/gated.il; hierarchy -top equivalence_check; delete =ICGx1_ASAP7_75t_L; dffunmap; opt_clean; write_rtlil $work/unmapped.il" \
  || { echo "EQUIVALENCE FAIL: yosys, see $work/unmap.log"; exit 1; }

# one induction step from every related state pair
python3 $proof/relate.py "$work/unmapped.il" "$work/step.il" "$relation" \
  u_b0_merge,u_b0_context u_grade_merge,u_grade_context \
  || { echo "EQUIVALENCE FAIL: state relation"; exit 1; }

# The step is combinational, so one SAT call decides it. The two calls
# before it show that the assumptions leave some state pair, also with rst
# high, where the step yields the reset values.
timeout 840 yosys -l "$work/prove.log" -p "read_rtlil $work/step.il; opt -fast; opt_merge -share_all; opt -fast; chformal -lower; \
  select -assert-none t:\$dff t:\$anyconst t:\$anyseq t:\$mem*; select -assert-min 1 t:\$assert; \
  tee -o $work/assumptions.log sat -set-assumes; \
  tee -o $work/assumptions_reset.log sat -set-assumes -set rst 1; \
  sat -prove-asserts -set-assumes -timeout 600 -dump_vcd $work/counterexample.vcd" > "$work/prove.out" 2>&1
status=$?
for log in assumptions assumptions_reset; do
  grep -q "SAT solving finished - model found" "$work/$log.log" 2>/dev/null \
    || { echo "EQUIVALENCE FAIL: the assumptions admit no state pair ($log), see $work/prove.log"; exit 1; }
done
grep "SAT proof finished\|SAT solving finished\|Interrupted\|timeout" "$work/prove.log" | tail -n 2
if [ $status -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS" "$work/prove.log"; then
  echo "EQUIVALENCE PASS"
  exit 0
fi
if grep -q "SAT proof finished - model found: FAIL" "$work/prove.log"; then
  echo "EQUIVALENCE FAIL: counterexample in $work/counterexample.vcd"
  exit 1
fi
echo "EQUIVALENCE FAIL: undecided, see $work/prove.log"
exit 1
