#!/bin/sh
# Run-time copy of the ihp-sg13g2 platform, with the kit's SRAM views in place of the flow's.
set -eu

target=$1
source_dir=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

rm -rf "$target.new"
mkdir -p "$(dirname "$target")"
cp -r "$source_dir" "$target.new"

# The flow's SRAM Liberty gives max_capacitance in farads under a pF unit,
# so we take the kit's own views of every single-port SRAM.
cp "$sram_dir"/lef/RM_IHPSG13_1P_*.lef "$target.new/lef/"
cp "$sram_dir"/lib/RM_IHPSG13_1P_*.lib "$target.new/lib/"
cp "$sram_dir"/gds/RM_IHPSG13_1P_*.gds "$target.new/gds/"

rm -rf "$target"
mv "$target.new" "$target"
