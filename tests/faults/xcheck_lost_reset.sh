#!/usr/bin/env bash
# Deliberate test bug: the AXI4-Lite write response valid register loses its
# reset, so the four-state check must fail on this copy of the RTL.
set -euo pipefail
cd "$(dirname "$0")/../.."

copy=build/xcheck_fault/rtl
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy"/
# The first assignment is the one under the reset branch.
sed -i "0,/bvalid_q <= 1.b0;/s//bvalid_q <= bvalid_q;/" "$copy/sf_csr.sv"
if cmp -s rtl/sf_csr.sv "$copy/sf_csr.sv"; then
    echo "xcheck fault: the edit did not apply"
    exit 1
fi
if XCHECK_RTL_DIR="$copy" XCHECK_OUT=build/xcheck_fault scripts/xcheck.sh; then
    echo "xcheck fault: the check passed on the faulty copy"
    exit 1
fi
echo "xcheck fault: the check failed on the faulty copy, as it should"
