#!/bin/sh
# Writes the strict copy of the kit's antenna deck: a diffusion counts only on the layers from the one that joins
# it upward, and the deck's own diode bonus (the rule with diode) is dropped.
# Usage: checks/antenna_deck.sh KIT_DECK_DIR OUT.drc
set -eu
deck_dir=$1
out=$2
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out"

# Each edit must have landed once, or the copy is the stock deck
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  count=$(grep -cF "$pattern" "$out" || true)
  if [ "$count" != 1 ]; then
    echo "antenna_deck.sh: '$pattern' found $count times in $out" >&2
    rm -f "$out"
    exit 1
  fi
done
