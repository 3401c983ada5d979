#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 GDS TOP_CELL BUILD_DIR THREADS" >&2
  exit 2
fi
gds=$1
top=$2
build=$3
threads=$4
here=$(dirname "$0")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

for file in "$gds" "$decks/antenna.drc"; do
  if [ ! -f "$file" ]; then
    echo "ANTENNA FAIL: no file $file"
    exit 1
  fi
done
mkdir -p "$build"
# KLayout takes a relative report path from the layout's folder.
build=$(realpath "$build")
gds=$(realpath "$gds")
rm -f "$build/antenna.lyrdb"

# STRICT DECK
# The kit's deck counts a net as protected once any diffusion joins it, on
# whatever layer. Here a driver or diode counts only from the metal layer on
# which it joins the gate, so every layer below that counts against the gate
# in full. The kit's deck is changed on the fly and stays outside the
# repository.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$build/strict.drc"
for change in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$change" "$build/strict.drc"; then
    echo "ANTENNA FAIL: the kit's deck no longer takes the change '$change'"
    exit 1
  fi
done

klayout -b -r "$build/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$build/antenna.lyrdb" -rd threads="$threads" > "$build/antenna.log" 2>&1 || {
  echo "ANTENNA FAIL: KLayout stopped, see $build/antenna.log"
  exit 1
}
"$PYTHON_EXE" "$here/antenna_report.py" "$build/antenna.lyrdb"
