#!/bin/sh
# usage: tests/unit/txmac_tail_place_bad.sh [BUILD_DIR]
# Builds a copy of the testbench whose packet buffer sends segments without EOP
# shorter than 64 bytes on channel 40 of test=errors, and passes only when the
# tail place checks of the testbench fail on them.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rtl_control/tail_place}
mkdir -p "$out/tb"
cp "$root"/tb/*.sv "$out/tb/"

# short segments, each followed by an underrun so that no good frame carries one
python3 - "$out/tb/txmac_traffic.sv" <<'EOF' || exit 1
import sys

path = sys.argv[1]
text = open(path).read()
edits = [
    ("    bit in_frame;\n",
     "    bit in_frame;\n    bit forced;\n"),
    ("      segment_t segment;\n      int bytes;\n",
     "      segment_t segment;\n      int bytes;\n      int chunk;\n"),
    ("      end else if (offset > 0) begin\n",
     "      end else if (offset > 0) begin\n"
     "        if (channel == 40 && !forced && (($test$plusargs(\"short_one\") && offset == 60) ||\n"
     "                                         ($test$plusargs(\"short_two\") && offset == 116))) begin\n"
     "          forced = 1;\n"
     "          account(0);\n"
     "          return segment;\n"
     "        end\n"),
    ("      bytes = length - offset > 64 ? 64 : length - offset;\n",
     "      chunk = 64;\n"
     "      if (channel == 40 && offset == 0 && ($test$plusargs(\"short_one\") ||\n"
     "                                           ($test$plusargs(\"short_two\") && length > 180)))\n"
     "        chunk = 60;\n"
     "      if (channel == 40 && offset == 60 && $test$plusargs(\"short_two\"))\n"
     "        chunk = 56;\n"
     "      forced = 0;\n"
     "      bytes = length - offset > chunk ? chunk : length - offset;\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"txmac_tail_place_bad.sh: {old.strip()!r} found {text.count(old)} times in txmac_traffic.sv, not once")
    text = text.replace(old, new)
open(path, "w").write(text)
EOF

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j 4 \
    --Mdir "$out/obj" --top-module txmac_tb -o bench \
    "$root/models/fakeregfile_64x64.sv" "$root/tests/unit/txmac_clock_gate_model.sv" \
    "$root/tests/unit/txmac_regs_tie_model.sv" "$root"/rtl/*.sv \
    "$out/tb/txmac_model.sv" "$out/tb/txmac_traffic.sv" "$out/tb/txmac_tb.sv" > "$out/build.log" 2>&1; then
  echo "FAIL txmac_tail_place_bad: build, see $out/build.log"
  exit 1
fi

# one short SOP segment leaves a residue of 4, two leave 60
failed=0
for case in "short_one:tail starts at index 4 of P, below 8" \
            "short_two:aborted tail starts at index 60 of P, above 56"; do
  plusarg=${case%%:*}
  message=${case#*:}
  log="$out/$plusarg.log"
  (cd "$root" && "$out/obj/bench" +test=errors +$plusarg +period_ns=0.8888 > "$log" 2>&1)
  if grep -q "$message" "$log" && grep -q "BENCH FAIL" "$log"; then
    echo "$plusarg: $(grep -m 1 "$message" "$log")"
  else
    echo "FAIL txmac_tail_place_bad: +$plusarg does not fail with '$message', see $log"
    failed=1
  fi
done
[ $failed -eq 0 ] && echo "PASS txmac_tail_place_bad"
exit $failed
