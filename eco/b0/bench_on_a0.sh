#!/bin/sh
# usage: eco/b0/bench_on_a0.sh [--rtl DIR] [JOBS]
#
# Runs B0's patched bench on A0's RTL and passes only if the bench shows
# both B0 changes there: at least one run that checks the fetch-skip
# threshold (skip_close, overflow) and at least one that checks the
# underrun register (core_reset, ring, errors) must fail on A0's RTL.
#
# A scratch copy of the committed project is made under build/b0_bench_on_a0,
# with A0's RTL (or DIR) in place of B0's patched RTL and the bench patched
# as make b0-tb patches it. The sign-off command's bench check runs there
# alone, and the script reads which runs failed from its report.json.
# With --rtl build/b0/rtl the bench should pass, so the script must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
if [ "${1:-}" = "--rtl" ]; then
  [ -n "${2:-}" ] && [ -d "$2" ] || { echo "FAIL bench on A0: --rtl needs an RTL folder, got '${2:-}'"; exit 1; }
  rtl=$(cd "$2" && pwd)
  shift 2
fi
jobs=${1:-4}
ls "$rtl"/*.sv > /dev/null 2>&1 || { echo "FAIL bench on A0: no RTL in $rtl"; exit 1; }

scratch=$root/build/b0_bench_on_a0
rm -rf "$scratch"
mkdir -p "$scratch/build/b0" "$scratch/build/macro" || { echo "FAIL bench on A0: cannot create $scratch"; exit 1; }

# the committed project, B0's bench patched in, and the chosen RTL as B0's
git -C "$root" archive HEAD | tar -x -C "$scratch" || { echo "FAIL bench on A0: cannot copy the project"; exit 1; }
cp -r "$scratch/tb" "$scratch/build/b0/tb"
patch -s -p1 --fuzz=0 --batch --no-backup-if-mismatch -d "$scratch/build/b0" -i "$root/eco/b0/tb.patch" \
  || { echo "FAIL bench on A0: the bench patch does not apply"; exit 1; }
cp -r "$rtl" "$scratch/build/b0/rtl"
awk -f "$scratch/scripts/macro_lib.awk" "${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" \
  > "$scratch/build/macro/fakeregfile_64x64.lib" || { echo "FAIL bench on A0: macro Liberty"; exit 1; }

out=build/signoff/bench_on_a0
(cd "$scratch" && signoff run signoff/txmac_b0.toml --only bench --out "$out" -j "$jobs") > "$scratch/signoff.log" 2>&1
tail -n 3 "$scratch/signoff.log"
report=$scratch/$out/report.json
[ -f "$report" ] || { echo "FAIL bench on A0: no report from the bench run, see $scratch/signoff.log"; exit 1; }

python3 - "$report" "$rtl" <<'EOF'
import json, sys
report, rtl = sys.argv[1], sys.argv[2]
try:
    bench = json.load(open(report))["checks"]["bench"]
    items = {item["name"]: item["status"] for item in bench["items"]}
except (KeyError, TypeError, ValueError) as error:
    print(f"FAIL bench on A0: cannot read the bench check from {report}: {error}")
    sys.exit(1)
runs = {name[len("run/test="):]: status for name, status in items.items() if name.startswith("run/test=")}
expected = ["workload", "min_frames", "spacing", "skip_close", "overflow", "swap",
            "core_reset", "reset_sweep", "ring", "errors"]
missing = [name for name in expected if name not in runs]
if missing:
    print(f"FAIL bench on A0: runs missing from the report: {', '.join(missing)}")
    sys.exit(1)
for name in expected:
    print(f"  {name:12s} {runs[name]}")
failed = {name for name in expected if runs[name] != "pass"}
threshold = sorted(failed & {"skip_close", "overflow"})
underrun = sorted(failed & {"core_reset", "ring", "errors"})
if threshold and underrun:
    print(f"PASS bench on A0: on {rtl} the threshold fails in {', '.join(threshold)} "
          f"and the underrun register in {', '.join(underrun)}")
    sys.exit(0)
print(f"FAIL bench on A0: on {rtl} threshold runs failed: {threshold or 'none'}; "
      f"underrun runs failed: {underrun or 'none'}")
sys.exit(1)
EOF
