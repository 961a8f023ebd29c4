#!/usr/bin/env bash
# Strict antenna check of a layout
#
# Usage: antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]
#
# Sign-off's antenna check reads a hardened partition only by its abstract,
# which has no antenna areas, and the kit's antenna deck counts a net as
# protected once any diffusion is joined to it, even by a metal above the
# layer being judged. This runs the kit's deck, from where it lies, with three
# changes made at run time in OUT_DIR/strict.drc (never committed): a layer's
# area counts unless a diffusion is joined to the gate at that layer already,
# no net counts as protected as a whole, and the deck finds its rule tables
# in the kit's folder. scripts/antenna_report.py then fails on any item.
set -euo pipefail

fail() { echo "antenna_strict: FAIL: $*"; exit 1; }

[ $# -ge 3 ] || fail "usage: antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]"
gds=$1 topcell=$2 out=$3 threads=${4:-2}
timeout_s=${ANTENNA_TIMEOUT:-5400}
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
here=$(cd "$(dirname "$0")" && pwd)

[ -f "$decks/antenna.drc" ] || fail "$decks/antenna.drc is missing"
[ -f "$gds" ] || fail "$gds is missing"
command -v klayout >/dev/null || fail "klayout is missing"
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/strict.drc" "$out/report.lyrdb" "$out/klayout.log" "$out/deck.log"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"

# Each change must have taken exactly once, or the kit's deck is not the one
# this was written for
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' \
            "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
  count=$(grep -cF -- "$edit" "$out/strict.drc" || true)
  [ "$count" = 1 ] || fail "the deck change '$edit' took $count times, not once"
done

echo "antenna_strict: $gds, top cell $topcell, $threads threads, at most ${timeout_s} s"
start=$(date +%s)
status=0
timeout "$timeout_s" klayout -b -r "$out/strict.drc" -rd input="$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")" \
  -rd topcell="$topcell" -rd report="$out/report.lyrdb" -rd threads="$threads" \
  -rd log="$out/deck.log" > "$out/klayout.log" 2>&1 || status=$?
echo "antenna_strict: the deck took $(( $(date +%s) - start )) s"
[ "$status" != 124 ] || fail "the deck did not end within ${timeout_s} s"
[ "$status" = 0 ] || { tail -20 "$out/klayout.log"; fail "klayout ended with status $status"; }
# KLayout ends with status 0 after an error in the deck
if grep -q '^ERROR' "$out/klayout.log"; then
  grep '^ERROR' "$out/klayout.log"
  fail "klayout reported an error"
fi
python3 "$here/antenna_report.py" "$out/report.lyrdb" "$topcell"
