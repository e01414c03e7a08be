#!/usr/bin/env bash
# Builds the development block under build/dev-gcd and writes its path list
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${DEV_BLOCK_OUT:-$root/build/dev-gcd}"
here="$root/tests/cases/dev_gcd"
stamp="$( (cat "$here/config.mk" "$here/build.sh" "$root"/alruba_fin/odb/*.py; openroad -version 2>/dev/null) | sha256sum | cut -c1-16)"
if [ -f "$out/dev_block" ] && grep -q "^# stamp $stamp" "$out/dev_block"; then
    echo "dev-gcd: up to date"
    exit 0
fi
rm -rf "$out"
mkdir -p "$out/r0"
cd "$out"

make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$here/config.mk" WORK_HOME="$out/flow" \
    NUM_CORES="${NUM_CORES:-4}" > make.log 2>&1 || { tail -30 make.log; exit 1; }
results="$out/flow/results/ihp-sg13g2/gcd/base"
cp "$results/6_final.odb" "$results/6_final.def" "$results/6_final.gds" \
   "$results/6_final.v" "$results/6_final.sdc" r0/

# parasitics
rules="$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"
cat > extract.tcl <<TCL
read_db r0/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef nominal.spef
TCL
openroad -exit -no_init -no_splash extract.tcl > extract.log 2>&1 || { tail -20 extract.log; exit 1; }

# The kit's rules hold one nominal model, so the corners get the 1.12 and 0.88
# capacitance spread that signoff applies to IHP.
sed 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' nominal.spef > r0/slow.spef
sed 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' nominal.spef > r0/fast.spef
grep -q '^\*C_UNIT 1.12 PF' r0/slow.spef && grep -q '^\*C_UNIT 0.88 PF' r0/fast.spef

openroad -python -exit -no_init -no_splash "$root/alruba_fin/odb/export.py" r0/6_final.odb snapshot \
    > export.log 2>&1 || { tail -20 export.log; exit 1; }

platform="$FLOW_HOME/platforms/ihp-sg13g2"
cat > dev_block.tmp <<LIST
# stamp $stamp
odb=$out/r0/6_final.odb
def=$out/r0/6_final.def
gds=$out/r0/6_final.gds
verilog=$out/r0/6_final.v
sdc=$out/r0/6_final.sdc
spef_slow=$out/r0/slow.spef
spef_fast=$out/r0/fast.spef
rcx_rules=$rules
lib_slow=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lib_fast=$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
tech_lef=$platform/lef/sg13g2_tech.lef
cell_lef=$platform/lef/sg13g2_stdcell.lef
lyt=$platform/sg13g2.lyt
cell_gds=$platform/gds/sg13g2_stdcell.gds
snapshot=$out/snapshot
LIST
mv dev_block.tmp dev_block
echo "dev-gcd: built"
