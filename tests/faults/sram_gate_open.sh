#!/usr/bin/env bash
# SRAM clock gate check on ungated wrappers
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/sram_gate_fault
copy=$out/rtl
rm -rf "$out"
mkdir -p "$copy"

# Tie the enable high in each copy
# The macros are then clocked every cycle, as in release 1.0, and the hold
# check must fail on them.
for name in sf_sram_tag sf_sram_rank sf_sram_mon; do
    sed "s/\.enable\( *\)(ce)/.enable\1(1'b1)/" "rtl/$name.sv" > "$copy/$name.sv"
    if ! grep -q "\.enable *(1'b1)" "$copy/$name.sv"; then
        echo "sram_gate fault: the edit did not apply to $name.sv"
        exit 1
    fi
done
echo "sram_gate fault: clock gate enables tied high in $copy"

# run the check on the own models
if SRAM_GATE_DIR="$out" SRAM_GATE_RTL_DIR="$copy" SRAM_GATE_VIEWS=own scripts/sram_gate.sh; then
    echo "sram_gate fault: the check passed on the faulty copy"
    exit 1
fi

# A failed build or a missing verdict is no detection, so the run itself must
# print its FAIL line and hold errors on every macro.
log=$out/own/run.log
if ! grep -q '^sram_gate: FAIL (' "$log"; then
    echo "sram_gate fault: the check failed without a FAIL line"
    exit 1
fi
for macro in tag rank monitor; do
    holds=$(sed -n "s/^sram_gate: $macro errors: read [0-9]*, hold \([0-9]*\),.*/\1/p" "$log")
    if [ -z "$holds" ] || [ "$holds" -eq 0 ]; then
        echo "sram_gate fault: the hold check missed the $macro macro"
        exit 1
    fi
    echo "sram_gate fault: $macro macro, $holds hold errors"
done
echo "sram_gate fault: detected"
