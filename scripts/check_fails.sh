#!/usr/bin/env bash
# Runs each of the project's own checks on a bad input and expects it to fail
# with its own message. With "placed" it stops short of the checks that need
# the final layout (clock tree, scan on the final netlist).
set -u
layout=${1:-final}
cd "$(dirname "$0")/.."
work=build/checks/fail
mkdir -p "$work"
passed=0
failed=0

# expect NAME PATTERN COMMAND...: the command must fail and print PATTERN
expect() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif grep -qE "$pattern" "$work/$name.log"; then
    echo "PASS $name: $(grep -m1 -E "$pattern" "$work/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check failed without '$pattern', see $work/$name.log"
    failed=$((failed + 1))
  fi
}

stages=build/flow/results/asap7/wrp/base

# floorplan: one cell moved into the notch
awk '/^COMPONENTS/{c=1} c && /PLACED/ && !done {sub(/\( [0-9]+ [0-9]+ \)/, "( 200000 200000 )"); done=1} 1' \
  $stages/3_place.def > "$work/notch.def"
expect floorplan 'FAIL notch' make --no-print-directory check-floorplan CHECK_DEF="$work/notch.def"

# SLVT share: every RVT cell of the synthesized netlist renamed to SLVT
sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/synth/wrp.v > "$work/all_slvt.v"
expect slvt 'FAIL SLVT share' make --no-print-directory check-slvt SLVT_NETLIST="$work/all_slvt.v"

# scan: one flop's scan enable tied low in the netlist
if [ "$layout" = final ]; then
  scan_db=$stages/6_final.odb
else
  scan_db=$stages/3_place.odb
fi
make --no-print-directory "$work/netlist-$layout/wrp_placed.v" SCAN_PLACED=$scan_db SCAN_WORK="$work/netlist-$layout" \
  > "$work/scan_netlist.log" 2>&1
sed '0,/\.SE(scan_en_tree_[0-9_]*)/s//.SE(1'"'"'b0)/' "$work/netlist-$layout/wrp_placed.v" > "$work/se_low.v"
expect scan 'FAIL chain' make --no-print-directory check-scan SCAN_NETLIST="$work/se_low.v" SCAN_WORK="$work/scan"

# reset: axi_arvalid without its reset
sed '0,/axi_arvalid <= 1.b0;/{//d}' rtl/wrp_axi_rd.sv > "$work/wrp_axi_rd.sv"
expect reset 'FAIL axi_arvalid is x' make --no-print-directory check-reset \
  RESET_RTL="$(ls rtl/*.sv | grep -v wrp_axi_rd) $work/wrp_axi_rd.sv" RESET_WORK="$work/reset"

# clock tree: each limit tightened below the measured figure
if [ "$layout" = final ]; then
  expect clock-skew 'FAIL skew' make --no-print-directory clock-report CLOCK_SKEW_LIMIT=10
  expect clock-insertion 'FAIL insertion delay' make --no-print-directory clock-report CLOCK_INSERTION_LIMIT=100
  expect clock-slew 'FAIL slew' make --no-print-directory clock-report CLOCK_SLEW_LIMIT=20
fi

echo "check-fails: $passed of $((passed + failed)) checks failed as they should"
[ "$failed" -eq 0 ]
