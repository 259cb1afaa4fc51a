#!/bin/sh
# four-state check of are_top with Icarus Verilog: the plain run must pass and a run with a planted
# unknown input must fail
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out="${XPROP_OUT:-$root/build/xprop}"
mkdir -p "$out"

# the clock-gate cell model comes from the kit at run time
cells=""
for dir in "${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell" "${PDK_ROOT:-/nonexistent}/asap7/verilog"; do
  if [ -d "$dir" ]; then
    cells=$(grep -l "module ICGx1_ASAP7_75t_R" "$dir"/*.v 2>/dev/null | head -n 1 || true)
  fi
  if [ -n "$cells" ]; then
    break
  fi
done
if [ -z "$cells" ]; then
  echo "XPROP FAIL: no ASAP7 model of ICGx1_ASAP7_75t_R under FLOW_HOME or PDK_ROOT"
  exit 1
fi
if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "XPROP FAIL: iverilog or vvp missing"
  exit 1
fi

macros=$(ls tb/macros/*.v 2>/dev/null || true)
if [ -z "$macros" ]; then
  echo "XPROP FAIL: no macro models in tb/macros"
  exit 1
fi
rtl="rtl/are_pkg.sv $(ls rtl/*.sv | grep -v 'rtl/are_pkg.sv')"

# shellcheck disable=SC2086
iverilog -g2012 -o "$out/are_xprop.vvp" -s are_xprop_tb $rtl $macros "$cells" tests/xprop/are_xprop_tb.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "XPROP FAIL: build"; exit 1; }

vvp -n "$out/are_xprop.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
if [ "$(grep -c 'XPROP PASS' "$out/run.log")" -ne 1 ] || grep -q 'XPROP FAIL' "$out/run.log"; then
  exit 1
fi

# an unknown link 1 valid while the link is up must add unknown link 1 responses
vvp -n "$out/are_xprop.vvp" +plant_x > "$out/planted.log" 2>&1 || true
plain=$(sed -n 's/^XPROP .* \([0-9][0-9]*\) unknown values.*/\1/p' "$out/run.log")
planted=$(sed -n 's/^XPROP .* \([0-9][0-9]*\) unknown values.*/\1/p' "$out/planted.log")
if [ -z "$planted" ] || [ "$planted" -le "${plain:-0}" ]; then
  cat "$out/planted.log"
  echo "XPROP FAIL: the planted unknown on link1_rx_valid was not seen"
  exit 1
fi
echo "planted unknown on link1_rx_valid seen: ${planted} unknown values against ${plain:-0}"
