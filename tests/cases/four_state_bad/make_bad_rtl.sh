#!/bin/sh
# Usage: make_bad_rtl.sh OUT
# Writes OUT/rtl, a copy of the RTL with two faults that four_state.sh must
# report: evt_valid and the register port's pending flag lose their reset
# values, so evt_valid is unknown in reset and reg_ack after it.
set -e
cd "$(dirname "$0")/../../.."
OUT=$1
rm -rf "$OUT/rtl"
mkdir -p "$OUT"
cp -r rtl "$OUT/rtl"

sed -i '0,/evt_valid <= 1.b0;/{/evt_valid <= 1.b0;/d}' "$OUT/rtl/top/event_output.v"
sed -i '0,/pending <= 1.b0;/{/pending <= 1.b0;/d}' "$OUT/rtl/top/reg_port_reg.v"

# Both faults must be in place
test "$(grep -c "evt_valid <= 1'b0;" "$OUT/rtl/top/event_output.v")" -eq 1
test "$(grep -c "pending <= 1'b0;" "$OUT/rtl/top/reg_port_reg.v")" -eq 1
echo "make_bad_rtl: $OUT/rtl without the reset of evt_valid and pending"
