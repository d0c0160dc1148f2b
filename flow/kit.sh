#!/bin/sh
# Run-time copy of the installed ASAP7 platform without the SLVT libraries
set -eu

source_dir="$FLOW_HOME/platforms/asap7"
kit_dir="${1:-build/kit/asap7}"

rm -rf "$kit_dir"
mkdir -p "$(dirname "$kit_dir")"
cp -a "$source_dir" "$kit_dir"

# SLVT views: Liberty, LEF, GDS and the Yosys maps
find "$kit_dir" \( -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v' \) -print -delete

left=$(find "$kit_dir" \( -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v' \) | wc -l)
if [ "$left" -ne 0 ]; then
    echo "kit: $left SLVT files left in $kit_dir" >&2
    exit 1
fi
touch "$kit_dir/.done"
