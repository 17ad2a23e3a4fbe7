#!/bin/sh
# copy of a netlist whose core reset synchronizer has lost its reset pins
# usage: reset_sync_cut.sh NETLIST COPY
set -eu
netlist=$1
copy=$2

# Every stage then leaves reset a few core_clk edges after start, whatever
# core_rst_n does, so the core's registers are never reset.
test -r "$netlist" || { echo "reset_sync_cut: $netlist cannot be read"; exit 1; }
mkdir -p "$(dirname "$copy")"
sed "/reset_sync\.stage_[a-z]*\\\$_DFF/,/;/s/\.RESETN([^)]*)/.RESETN(1'b1)/" "$netlist" > "$copy"

# Exactly the synchronizer's stages, two or more, must have changed.
stages=$(grep -c 'reset_sync\.stage_[a-z]*\$_DFF' "$netlist" || true)
changed=$(diff "$netlist" "$copy" | grep -c '^>' || true)
if [ "$stages" -lt 2 ] || [ "$changed" -ne "$stages" ]; then
    echo "reset_sync_cut: $changed changed lines in $netlist, not the $stages of the synchronizer stages"
    exit 1
fi
