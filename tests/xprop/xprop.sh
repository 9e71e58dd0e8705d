#!/bin/sh
# usage: tests/xprop/xprop.sh [--break | --rtl DIR]
# With --break, tests/xprop/drop_reset.sh first removes the reset of one
# control register from a copy of the RTL, and the run must then fail.
# With --rtl, the RTL is read from DIR (B0's patched copy, for instance)
# in place of rtl/, and the run's folder is named after DIR.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/xprop

breaking=""
rtl=$root/rtl
name=good
case ${1:-} in
  "") ;;
  --break) breaking=drop_reset; name=drop_reset ;;
  --rtl)
    [ -n "${2:-}" ] && [ -d "$2" ] || { echo "FAIL xprop: --rtl needs an RTL folder, got '${2:-}'"; exit 1; }
    rtl=$(cd "$2" && pwd); name=rtl_$(basename "$(dirname "$rtl")")_$(basename "$rtl") ;;
  *) echo "FAIL xprop: unknown argument $1"; exit 1 ;;
esac
ls "$rtl"/*.sv > /dev/null 2>&1 || { echo "FAIL xprop: no RTL in $rtl"; exit 1; }

out=$root/build/own_sims/xprop/$name
rm -rf "$out"
mkdir -p "$out" || { echo "FAIL xprop: cannot create $out"; exit 1; }
start=$(date +%s)

if [ -n "$breaking" ]; then
  rtl=$out/rtl
  sh "$here/drop_reset.sh" "$root/rtl" "$rtl" || { echo "FAIL xprop: drop_reset.sh"; exit 1; }
fi

# Icarus warns that it makes some always_comb blocks sensitive to whole
# vectors, which changes no result
if ! iverilog -g2012 -o "$out/txmac_xprop_tb.vvp" -s txmac_xprop_tb \
    "$here/txmac_xprop_tb.sv" "$rtl"/*.sv "$root/models/fakeregfile_64x64.sv" \
    "$root/tests/unit/txmac_clock_gate_model.sv" "$root/tests/unit/txmac_regs_tie_model.sv" \
    > "$out/build.log" 2>&1; then
  echo "FAIL xprop: build, see $out/build.log"
  exit 1
fi
vvp -n "$out/txmac_xprop_tb.vvp" > "$out/run.log" 2>&1
status=$?
end=$(date +%s)
grep '^XPROP' "$out/run.log" | tail -n 25
echo "XPROP time: $((end - start)) s"
if [ $status -ne 0 ] || ! grep -q '^XPROP PASS' "$out/run.log" || grep -q '^XPROP FAIL' "$out/run.log"; then
  echo "FAIL xprop: ${breaking:-$rtl}, see $out/run.log"
  exit 1
fi
echo "PASS xprop: ${breaking:-$rtl}"
