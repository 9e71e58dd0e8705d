#!/bin/sh
# Resolves the rules of flow/views.mk that write the hand-off views, with
# the flow stood in by 'true' and empty files standing in for the routed
# database, GDS and flow SDC, so that it runs in a few seconds without a
# build. make must find a rule for every view with the default SDC prefix
# (A0 and B0) and with the grade's, and must stop with "No rule" for a
# prefix whose constraints do not exist. The copies that make writes (GDS
# and the three SDC files) must be there afterwards. The views themselves
# are not written: 'make views' writes them from a routed database. Each
# OpenROAD session's log must be named after the views' folder.
# Usage: sh tests/views/views_rules.sh [makefile]
set -u
makefile=${1:-Makefile}
dir=build/views_rules
rm -rf "$dir"
mkdir -p "$dir/in"
for file in 6_final.odb 6_final.gds 6_final.sdc; do
	: > "$dir/in/$file"
done
status=0

resolve() {
	name=$1
	shift
	make --no-print-directory -f "$makefile" views ORFS=true \
		VIEWS_DIR="$PWD/$dir/$name" VIEWS_ODB="$PWD/$dir/in/6_final.odb" \
		VIEWS_GDS="$PWD/$dir/in/6_final.gds" VIEWS_FLOW_SDC="$PWD/$dir/in/6_final.sdc" \
		"$@" > "$dir/$name.log" 2>&1
}

for case in default grade; do
	if [ $case = grade ]; then
		set -- VIEWS_SDC_PREFIX=txmac_1g25_
	else
		set --
	fi
	if resolve $case "$@"; then
		missing=""
		for file in txmac.gds txmac_func.sdc txmac_shift.sdc txmac_flow.sdc; do
			[ -f "$dir/$case/$file" ] || missing="$missing $file"
		done
		# each OpenROAD session logs under the views' folder name, so that
		# A0's and B0's views, written side by side, keep their own logs
		for stem in abstract netlist slow fast; do
			grep -q "RUN_LOG_NAME_STEM=${case}_$stem " "$dir/$case.log" || missing="$missing log:${case}_$stem"
		done
		if [ -z "$missing" ]; then
			echo "views-rules: $case prefix: every view has a rule and a log of its own"
		else
			echo "views-rules: FAIL: $case prefix: not written:$missing"
			status=1
		fi
	else
		echo "views-rules: FAIL: $case prefix: make stopped ($dir/$case.log):"
		grep -m 3 'No rule\|Error' "$dir/$case.log"
		status=1
	fi
done

# a prefix without constraints must stop make
if resolve bad VIEWS_SDC_PREFIX=no_such_; then
	echo "views-rules: FAIL: a prefix without constraints was not refused"
	status=1
elif grep -q 'No rule to make target' "$dir/bad.log"; then
	echo "views-rules: a prefix without constraints is refused (No rule)"
else
	echo "views-rules: FAIL: the bad prefix stopped make for another reason ($dir/bad.log)"
	status=1
fi

[ $status -eq 0 ] && echo "views-rules: pass" || echo "views-rules: FAIL"
exit $status
