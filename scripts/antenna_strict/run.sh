#!/usr/bin/env bash
# usage: scripts/antenna_strict/run.sh GDS WORK_DIR [TOPCELL]
# runs a strict copy of the kit's antenna deck on GDS and judges its markers
set -u
cd "$(dirname "$0")/../.."

gds=${1:-}
work=${2:-}
topcell=${3:-fpn}

fail() {
  echo "CHECK antenna_strict FAIL: $*"
  exit 1
}

[ -n "$gds" ] && [ -n "$work" ] || fail "a GDS and a work folder are needed"
[ -f "$gds" ] || fail "missing $gds"
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "missing $decks/antenna.drc"
command -v klayout > /dev/null || fail "no klayout"
mkdir -p "$work"

# strict deck
# A diode counts only from the layer at which it joins the net, and Ant.e never applies, so the
# metal below a diode that joins through a higher layer is held to Ant.b.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
  grep -qF "$edit" "$work/strict.drc" || fail "the strict edit $edit found nothing to change in $decks/antenna.drc"
done

# KLayout takes a relative report path from the folder of the layout, and an error in writing it
# still exits with 0, so both paths are absolute and the log is searched for errors.
rm -f "$work/antenna.lyrdb"
start=$SECONDS
timeout 7200 klayout -b -r "$work/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$topcell" \
  -rd report="$(realpath "$work")/antenna.lyrdb" -rd threads="${ANTENNA_THREADS:-2}" > "$work/klayout.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "klayout timed out after 7200 s ($work/klayout.log)"
[ $status -eq 0 ] || fail "klayout stopped with status $status ($work/klayout.log)"
! grep -q "^ERROR" "$work/klayout.log" || fail "$(grep -m1 "^ERROR" "$work/klayout.log" | cut -c1-200)"
[ -f "$work/antenna.lyrdb" ] || fail "klayout wrote no report ($work/klayout.log)"
echo "note: deck ran $((SECONDS - start)) s on $gds, top cell $topcell"

python3 scripts/antenna_strict/markers.py "$work/antenna.lyrdb" "$topcell" > "$work/result.txt" 2>&1
status=$?
grep -v "^CHECK " "$work/result.txt"
[ "$(grep -c "^CHECK " "$work/result.txt")" -eq 1 ] || fail "the marker parser stopped ($work/result.txt)"
verdict=$(grep "^CHECK " "$work/result.txt")
if [ $status -eq 0 ] && [[ $verdict == "CHECK antenna_strict PASS: "* ]]; then
  echo "$verdict"
  exit 0
fi
[[ $verdict == "CHECK antenna_strict FAIL: "* ]] || fail "the marker parser stopped ($work/result.txt)"
echo "$verdict"
exit 1
