#!/bin/sh
# Two recorded runs side by side, as the whole sign-off starts them
# (make record-a0 and record-b0), with a stand-in for the sign-off command
# that rewrites a copy of runs/signoff.csv slowly: it reads the file, waits
# two seconds, and writes back what it read with its own row added. With
# the lock (the Makefile's RECORD_LOCK), both rows must be in the file at
# the end; without it (RECORD_LOCK empty), the second writer must have
# lost the first one's row, which shows that the test can see the loss.
# Usage: sh tests/record/record_lock.sh, from the project's root.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/bin"
cat > "$work/bin/signoff" <<'STUB'
#!/bin/sh
# stand-in: signoff run CONFIG --out DIR -j N --record
config=$2
rows=$(cat "$STUB_CSV")
sleep 2
{ printf '%s\n' "$rows"; printf '%s,recorded\n' "$config"; } > "$STUB_CSV"
STUB
chmod +x "$work/bin/signoff"

run_pair() {
  printf 'config,figure\n' > "$STUB_CSV"
  make --no-print-directory -j2 record-a0 record-b0 RECORD_LOCK="$1" > "$work/make.log" 2>&1 || {
    cat "$work/make.log"; echo "record_lock: make failed"; exit 1; }
  grep -c ',recorded$' "$STUB_CSV"
}

export STUB_CSV="$work/signoff.csv"
PATH="$work/bin:$PATH"
export PATH
command -v flock > /dev/null || { echo "record_lock: FAIL: flock is not installed"; exit 1; }

without=$(run_pair "")
with=$(run_pair "$work/record.lock")
echo "record_lock: rows kept without the lock: $without of 2, with it: $with of 2"
[ "$without" = 1 ] || { echo "record_lock: FAIL: without the lock the test did not see a row lost"; exit 1; }
[ "$with" = 2 ] || { echo "record_lock: FAIL: with the lock a row was lost"; exit 1; }
echo "record_lock: PASS"
