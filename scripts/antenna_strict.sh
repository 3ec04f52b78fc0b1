#!/usr/bin/env bash
# ============================================================================
# antenna_strict.sh
# The kit's cumulative antenna rule on a level's merged GDS, with a driver
# or diode counted only from the metal layer that joins it to the gate
# ============================================================================
# Usage: scripts/antenna_strict.sh LEVEL GDS ODB OUT_DIR THREADS
#
# The kit's antenna deck sets a flag for each gate's net if any diffusion
# is on the net, joined by whatever layer, and then allows the with-diode
# limit on every layer. A gate whose lower wires a driver joins only
# through a higher layer is thus passed on the lower layers. This check
# writes a copy of the deck, outside the repository, in which a layer's
# area counts towards the cumulative ratio unless diffusion is joined to
# the gate by that layer and those below it, and the with-diode flag is
# never set. The kit's own limits stand: 200 for the cumulative metal
# ratio (Ant.b) and 20 for the cumulative via ratio (Ant.d). The GDS holds
# the metal and gates inside the SRAMs and partitions, which
# check_antennas does not see.
#
# Each of the four edits of the copy must apply exactly once, or the check
# fails: a deck that changed under it is never taken as passed. So does a
# missing tool, file or report, a KLayout exit other than 0, a time-out,
# and any report item that scripts/antenna_strict.py can't read.
#
# Writes OUT_DIR/antenna.lyrdb (KLayout's report), OUT_DIR/markers.tsv
# (one line per marker, with its ratio), OUT_DIR/gates.tsv (one line per
# marked gate), OUT_DIR/gates_cells.txt (the cell that holds each gate,
# from ODB) and the line 'CHECK LEVEL_antenna_strict MARKERS 0 PASS|FAIL'
# on stdout.
set -euo pipefail

if [ $# -ne 5 ]; then
    echo "usage: $0 LEVEL GDS ODB OUT_DIR THREADS" >&2
    exit 2
fi
level=$1
gds=$(realpath -m "$2")
odb=$(realpath -m "$3")
out=$(realpath -m "$4")
threads=$5
here=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "antenna_strict: $*" >&2
    echo "CHECK ${level}_antenna_strict - 0 FAIL"
    exit 1
}

for tool in klayout openroad python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc
[ -f "$deck" ] || fail "no kit antenna deck at $deck"
[ -f "$gds" ] || fail "no GDS at $gds"
[ -f "$odb" ] || fail "no database at $odb"

rm -rf "$out"
mkdir -p "$out"
strict=$out/strict.drc

# Each pattern must stand exactly once in the kit's deck.
count() { grep -c -F -- "$1" "$2" || true; }
for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})'; do
    n=$(count "$pattern" "$deck")
    [ "$n" = 1 ] || fail "'$pattern' stands $n times in $deck, not once"
done
n=$(grep -c -E '^ *script_dir = ' "$deck" || true)
[ "$n" = 1 ] || fail "'script_dir = ' stands $n times in $deck, not once"

# 1. The with-diode flag is never set, so Ant.b and Ant.d apply to all.
# 2. Each layer's ratio sees the net's diffusion joined so far ...
# 3. ... and counts that layer's area only where none is joined.
# 4. The rule values come from the kit's folder, not the copy's.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck" > "$strict"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
               "script_dir = '$deck_dir'"; do
    n=$(count "$pattern" "$strict")
    [ "$n" = 1 ] || fail "edit '$pattern' stands $n times in $strict, not once"
done

echo "antenna_strict: $level, $gds, $threads threads"
status=0
timeout 150m klayout -b -r "$strict" -rd input="$gds" -rd topcell="$level" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/klayout.log" \
    > "$out/klayout.out" 2>&1 || status=$?
[ $status -eq 0 ] || fail "KLayout exited with $status (124 is the time-out); see $out/klayout.out"
grep -q "Executing Ant.b_TopMetal2" "$out/klayout.out" || fail "KLayout did not reach the last Ant.b layer"
grep -q "Executing Ant.d_TopVia2" "$out/klayout.out" || fail "KLayout did not reach the last Ant.d layer"

# KLayout writes the report relative to the layout's folder unless the
# path is absolute, and exits 0 when it can't.
[ -f "$out/antenna.lyrdb" ] || fail "KLayout wrote no report at $out/antenna.lyrdb"
python3 "$here/antenna_strict.py" "$out/antenna.lyrdb" "$out/gates.tsv" > "$out/markers.tsv" \
    || fail "report not read"
markers=$(grep -c -v '^#' "$out/markers.tsv" || true)

if [ "$markers" -gt 0 ]; then
    GATES=$out/gates.tsv ODB=$odb openroad -exit -no_init -no_splash \
        "$here/antenna_strict_pins.tcl" > "$out/gates_cells.txt" 2>&1 \
        || fail "gates not placed on the database; see $out/gates_cells.txt"
    grep '^GATE' "$out/gates_cells.txt" || true
fi
grep -v '^#' "$out/markers.tsv" | cut -f1 | sort | uniq -c | sed 's/^ */antenna_strict: markers /' || true
if [ "$markers" -eq 0 ]; then
    echo "CHECK ${level}_antenna_strict $markers 0 PASS"
else
    echo "CHECK ${level}_antenna_strict $markers 0 FAIL"
    exit 1
fi
