#!/usr/bin/env bash
# STRICT ANTENNA CHECK OF A GDS
# Usage: scripts/antenna_strict.sh GDS TOPCELL WORK_DIR [ODB]
#
# check_antennas, in the flow and in sign-off, sees a memory or a partition only through its LEF, and the
# kit's antenna deck counts any diffusion on a net as a protection diode, even one that only a higher
# metal joins to the gate's wire. This check runs a copy of the kit's antenna deck, written at run time
# from the installed kit, in which diffusion protects a gate only from the metal that joins it: at each
# layer, a gate's ratio counts that layer's metal only while no diffusion is joined through it and the
# layers below, and the ratio with a diode (Ant.e, Ant.f) no longer applies. It reads the whole GDS,
# memories and partitions included. An item of Ant.b (cumulative metal over gate area, limit 200) up to
# a ratio of 220 stands and is listed; any other item fails the check. With ODB, each item is named by
# the cell at its place in that database. The run is single-threaded in the deck's deep mode and takes
# up to an hour on the top; ANTENNA_TIMEOUT (s) bounds it.
set -uo pipefail
gds=$1 top=$2 work=$3 odb=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
fail() { echo "FAIL antenna: $*"; exit 1; }
[ -f "$gds" ] || fail "no GDS $gds"
[ -n "$odb" ] && { [ -f "$odb" ] || fail "no database $odb"; }
command -v klayout > /dev/null || fail "klayout is not installed"
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in the kit at $deck_dir"
mkdir -p "$work"
# klayout resolves a relative report path against the input's folder: every path is made absolute.
gds=$(realpath "$gds") work=$(realpath "$work")
[ -n "$odb" ] && odb=$(realpath "$odb")
rm -f "$work"/antenna.lyrdb "$work"/items.tsv "$work"/named.tsv "$work"/antenna.rpt

# The strict copy, each edit checked: a kit deck that has changed stops the check.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
[ "$(grep -c "put('has_diode', 0)" "$work/strict.drc")" = 1 ] || fail "strict deck: the diode flag edit did not apply"
[ "$(grep -c '{ "d" => diode, var => eval(layer.to_s) }' "$work/strict.drc")" = 1 ] \
  || fail "strict deck: the per-layer diode edit did not apply"
[ "$(grep -c "area(d) > 0.16 ? 0 : area(#{var}) / area" "$work/strict.drc")" = 1 ] \
  || fail "strict deck: the per-layer ratio edit did not apply"
[ "$(grep -c "^script_dir = '$deck_dir'" "$work/strict.drc")" = 1 ] || fail "strict deck: the script folder edit did not apply"

start=$(date +%s)
timeout "${ANTENNA_TIMEOUT:-5400}" klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$work/antenna.lyrdb" -rd threads="${ANTENNA_THREADS:-2}" > "$work/klayout.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the deck timed out after ${ANTENNA_TIMEOUT:-5400} s (see $work/klayout.log)"
[ $status -eq 0 ] || fail "klayout exited with $status (see $work/klayout.log)"
grep -q "^ERROR" "$work/klayout.log" && fail "klayout reported an error (see $work/klayout.log)"
grep -q "Executing rule Ant.i" "$work/klayout.log" || fail "the deck did not reach its last rule (see $work/klayout.log)"
echo "antenna deck: $(( $(date +%s) - start )) s"

python3 "$here/antenna_strict.py" items "$work/antenna.lyrdb" "$work/items.tsv" || fail "the report could not be read"
items=$work/items.tsv
if [ -n "$odb" ]; then
  ITEMS=$work/items.tsv NAMED=$work/named.tsv ODB=$odb openroad -no_init -exit "$here/antenna_names.tcl" \
    > "$work/names.log" 2>&1 || fail "naming the items failed (see $work/names.log)"
  items=$work/named.tsv
fi
python3 "$here/antenna_strict.py" verdict "$items" "$work/antenna.rpt" "$gds"
