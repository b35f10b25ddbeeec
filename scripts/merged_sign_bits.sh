#!/usr/bin/env bash
# ------------------------------------------------------------------
# merged_sign_bits.sh : the substitution MAC's top tree bits are equal
# ------------------------------------------------------------------
# solve_mac registers only bits 33:0 of each tree sum and bits 34:0 of
# each carry, and sign-extends them after the register. That is exact
# only while tree sum bits 33 to 35 and carry bits 34 and 35 are equal.
# This script proves with Yosys's SAT solver, from any register state,
# that they are, for both values of CONJUGATE. It is not a sign-off
# check.
#
# Usage: merged_sign_bits.sh [--bad]
#   --bad  asks for a false equality (sum bit 35 against bit 32), which
#          must fail: it shows that the script can fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/merged_sign_bits
mkdir -p "$work"

low=33
[ "${1:-}" = "--bad" ] && low=32

status=0
for conjugate in 0 1; do
  script=$work/prove_$conjugate.ys
  cat > "$script" <<YS
read_verilog $root/rtl/solve_mac.v $root/rtl/solve_booth_rows.v $root/rtl/solve_csa_tree.v $root/rtl/solve_prefix_adder.v
chparam -set CONJUGATE $conjugate solve_mac
hierarchy -check -top solve_mac
proc
flatten
opt_clean
sat -seq 1 -verify \
  -prove re_sum[35] re_sum[$low] -prove re_sum[34] re_sum[$low] \
  -prove im_sum[35] im_sum[$low] -prove im_sum[34] im_sum[$low] \
  -prove re_carry[35] re_carry[34] -prove im_carry[35] im_carry[34]
YS
  if yosys -q -l "$work/prove_$conjugate.log" "$script" >/dev/null 2>&1 &&
     grep -q "SAT proof finished - no model found: SUCCESS" "$work/prove_$conjugate.log"; then
    echo "merged_sign_bits: CONJUGATE=$conjugate proved"
  else
    echo "merged_sign_bits: CONJUGATE=$conjugate NOT proved (see $work/prove_$conjugate.log)"
    status=1
  fi
done
[ $status -eq 0 ] && echo "PASS merged_sign_bits" || echo "FAIL merged_sign_bits"
exit $status
