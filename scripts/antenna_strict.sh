#!/bin/bash
# ----------------------------------------------------------------------------
# antenna_strict.sh   Kit antenna rules, diodes counted per metal layer
# ----------------------------------------------------------------------------
# Usage: antenna_strict.sh GDS TOPCELL OUT_DIR [DATABASE]
#
# The kit's antenna deck takes a diode or driver as protection for every
# layer once any metal joins it. This copy counts one only from the layer
# on which it is joined to the gate, as the metal is etched layer by layer.
# Exit 1 on a marker, 2 when the check cannot run.

set -euo pipefail

gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
database=${4:+$(realpath -m "$4")}
accept=${ANTENNA_ACCEPT:-220}
threads=${THREADS:-8}
here=$(dirname "$0")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

test -f "$gds" || { echo "antenna-strict: FAIL: no layout $gds"; exit 2; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/cells.txt"

# Strict deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
changed=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$changed" -ne 4 ]; then
    echo "antenna-strict: FAIL: the kit's deck took $changed of the 4 edits"
    exit 2
fi

# Run
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1 \
    || { tail -n 20 "$out/klayout.log"; echo "antenna-strict: FAIL: klayout stopped"; exit 2; }

# Cells under the markers
cells=()
if [ -n "$database" ]; then
    python3 "$here/antenna_report.py" "$out/antenna.lyrdb" --points > "$out/points.txt"
    ANTENNA_DB=$database ANTENNA_POINTS=$out/points.txt ANTENNA_CELLS=$out/cells.txt \
        openroad -exit -no_init -no_splash "$here/antenna_cells.tcl" > "$out/cells.log" 2>&1 \
        || { tail -n 20 "$out/cells.log"; echo "antenna-strict: FAIL: no cell names"; exit 2; }
    cells=(--cells "$out/cells.txt")
fi

python3 "$here/antenna_report.py" "$out/antenna.lyrdb" --accept "$accept" "${cells[@]}" \
    | tee "$out/report.txt"
