#!/bin/sh
# usage: STAGE_STAMPS=DIR scripts/stage.sh NAME "INPUTS" "OUTPUTS" COMMAND...
#
# Runs COMMAND, one stage of the flow, unless the stage's stamp holds the
# key that its inputs give now and every one of its OUTPUTS exists. The key
# is the sha1 of the content of each file in INPUTS (the databases of the
# stage before), of DIR/common.key (the committed files that the flow reads,
# the tools' versions and the settings; make stage-key writes it) and of
# NAME. File dates play no part, so a checkout laid anew keeps a stage whose
# inputs have the same content, and a changed input reruns it and, through
# its new databases, every stage after it. The stamp is removed before the
# stage runs and written only when COMMAND has ended well, so a stage that
# was stopped or failed runs again.
set -u

[ $# -ge 4 ] || { echo "stage.sh: usage: stage.sh NAME INPUTS OUTPUTS COMMAND..."; exit 2; }
name=$1
inputs=$2
outputs=$3
shift 3
stamps=${STAGE_STAMPS:?STAGE_STAMPS is not set}
common=$stamps/common.key
[ -s "$common" ] || { echo "stage $name: $common is missing: run make stage-key first"; exit 2; }

key=$(
  for file in $inputs; do
    if [ -f "$file" ]; then
      printf '%s %s\n' "$(sha1sum < "$file" | cut -c1-40)" "$(basename "$file")"
    else
      printf 'missing %s\n' "$(basename "$file")"
    fi
  done
  cat "$common"
  echo "$name"
) || exit 2
key=$(printf '%s\n' "$key" | sha1sum | cut -c1-40)

stamp=$stamps/$name.key
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  complete=1
  for file in $outputs; do
    [ -f "$file" ] || complete=0
  done
  if [ $complete -eq 1 ]; then
    echo "stage $name: kept, its inputs are unchanged since it ran (key $key)"
    exit 0
  fi
fi

rm -f "$stamp"
echo "stage $name: runs (key $key)"
"$@" || { status=$?; echo "stage $name: failed with status $status"; exit $status; }
for file in $outputs; do
  [ -f "$file" ] || { echo "stage $name: ended without $file"; exit 1; }
done
echo "$key" > "$stamp"
