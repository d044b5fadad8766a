#!/usr/bin/env bash
# Command link reset check: resets taken by the link flops one edge apart
# Usage: scripts/check_link_reset.sh [--rtl folder] [output folder]
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
rtl=$repo/rtl
if [ "${1:-}" = "--rtl" ]; then
  rtl=$(cd "$2" && pwd)
  shift 2
fi
out=${1:-$repo/build/link_reset}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cases="apb_reset_seen apb_reset_sync core_reset_pslverr core_reset_ack apb_release overlap apb_reset_image core_reset_write"

fail() {
  echo "FAIL: $*"
  exit 1
}

# Check the tools and inputs, since a check that cannot run fails
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -f "$kit_cells" ] || fail "kit cell models not found: $kit_cells"
[ -f "$rtl/caelum_dcf.sv" ] || fail "$rtl/caelum_dcf.sv not found"
mkdir -p "$out"

failed=""
for taps in 16 12; do
  # Compile the bench with three copies of the top
  echo "link_reset: compiling $rtl at TAPS = $taps"
  iverilog -g2012 -o "$out/link_reset_$taps.vvp" -s link_reset_tb -P link_reset_tb.TAPS=$taps \
    "$repo/tb/link_reset_tb.sv" \
    "$repo"/tb/models/*.sv \
    "$rtl"/*.sv \
    "$kit_cells" > "$out/compile_$taps.log" 2>&1 || { grep -i error "$out/compile_$taps.log" | head -20; fail "compilation at TAPS = $taps"; }

  # Run each case and keep its log
  for name in $cases; do
    log=$out/${name}_$taps.log
    status=0
    # Run the image case with clk slower than pclk
    extra=""
    [ "$name" = "apb_reset_image" ] && extra="+clk_period=10"
    vvp -n "$out/link_reset_$taps.vvp" +case=$name $extra > "$log" 2>&1 || status=$?
    grep -E "^(link_reset|  )" "$log" || true
    if [ "$status" -eq 0 ] && grep -q "^PASS: $name" "$log"; then
      echo "link_reset: $name at TAPS = $taps passed"
    else
      echo "link_reset: $name at TAPS = $taps failed (exit $status), see $log"
      failed="$failed ${name}_$taps"
    fi
  done
done

[ -z "$failed" ] || fail "link_reset cases:$failed"
echo "PASS: link_reset"
