#!/bin/sh
# Kit's KLayout antenna deck, or with "strict" its stricter copy, on a GDS
set -eu

gds=$(realpath "$1")
top=$2
report=$(realpath -m "$3")
kind=${4:-kit}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$decks/antenna.drc

# The kit's deck counts a net as protected when any diffusion joins it, even
# one that only a higher metal reaches. The strict copy counts only diodes.
if [ "$kind" = strict ]; then
  deck=${report%.lyrdb}.drc
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
fi

rm -f "$report"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd log="${report%.lyrdb}.log"
if [ ! -s "$report" ] || ! grep -q "Executing rule Ant.i" "${report%.lyrdb}.log"; then
  echo "antenna deck did not finish on $gds; see ${report%.lyrdb}.log" >&2
  exit 1
fi
