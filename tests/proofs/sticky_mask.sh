#!/bin/sh
# equivalence of the adder with one sticky-mask compare that reads shift with bit 1 cleared, against the RTL;
# mask bit 17 (20 <= shift) must prove equal, and mask bit 16 (19 <= shift), which differs at a shift of 19,
# must not
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${PROOF_OUT:-$root/build/proofs/sticky_mask}"
mkdir -p "$out"
status=0

for bit in 17 16; do
  sed -e 's/^module are_fp32_add/module are_fp32_add_mutant/' \
      -e "s/sticky_mask\[i\] = 5'(i + 3) <= shift;/sticky_mask[i] = 5'(i + 3) <= ((i == $bit) ? {shift[4:2], 1'b0, shift[0]} : shift);/" \
      "$root/rtl/are_fp32_add.sv" > "$out/mutant_$bit.sv"
  if ! grep -q "i == $bit" "$out/mutant_$bit.sv"; then
    echo "PROOF FAIL: the compare was not found in rtl/are_fp32_add.sv"
    exit 1
  fi

  # gold and gate share their clocks; equiv_induct covers the registered stages
  if yosys -q -l "$out/bit_$bit.log" -p "
      read_slang $root/rtl/are_fp32_add.sv $out/mutant_$bit.sv --top are_fp32_add --top are_fp32_add_mutant
      proc; opt_clean
      rename are_fp32_add gold
      rename are_fp32_add_mutant gate
      equiv_make gold gate equiv
      hierarchy -top equiv
      equiv_simple -seq 2
      equiv_induct -seq 2
      equiv_status -assert" > /dev/null 2>&1; then
    result=proved
  else
    result=unproved
  fi
  echo "mask bit $bit: $result ($(grep -o 'Found [0-9]* \$equiv cells.*' "$out/bit_$bit.log" | head -n 1))"
  grep -E 'Of those cells|unproven|Equivalence successfully proven' "$out/bit_$bit.log" | head -n 3
  if [ "$bit" = 17 ] && [ "$result" != proved ]; then
    status=1
  fi
  if [ "$bit" = 16 ] && [ "$result" != unproved ]; then
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "PROOF PASS"
else
  echo "PROOF FAIL"
fi
exit "$status"
