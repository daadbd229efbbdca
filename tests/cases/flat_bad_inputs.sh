#!/bin/bash
# Runs each flat check on a bad input, which it must fail. Make variables given to this
# script (or to make flat-bad-inputs) choose the good inputs that the bad ones are made from.
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=build/checks/cases
quad_spef_ff=${FLAT_QUAD_SPEF_FF:-build/signoff/hdrf_quad/parasitics/FF.spef}
top_def=${FLAT_TOP_DEF:-build/signoff/hdrf_top/layout/final.def}
run=(make --no-print-directory CHECKS=$cases)
grep -q "tools/flat_checks.mk" Makefile || run+=(-f Makefile -f tools/flat_checks.mk)
mkdir -p $cases
passed=0
failed=0

# expect NAME WORDS -- MAKE ARGUMENTS: the check must exit non-zero and print WORDS
expect() {
  local name=$1 words=$2
  shift 3
  local output status
  output=$("${run[@]}" "$@" 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -q -- "$words" <<< "$output"; then
    echo "ok      $name (exit $status): $(grep -m1 -- "$words" <<< "$output")"
    passed=$((passed + 1))
  else
    echo "MISSED  $name (exit $status)"
    tail -5 <<< "$output"
    failed=$((failed + 1))
  fi
}

# parasitics of the partitions at FF cut short after whole nets
tests/cases/flat_truncate_spef.sh "$quad_spef_ff" $cases/quad_FF_cut.spef 0.95
expect "SPEF cut short" "nets have no parasitics at FF" -- flat-timing-func FLAT_QUAD_SPEF_FF=$cases/quad_FF_cut.spef

# limits tightened below what the layout gives, and one loosened
expect "capture spread at 40 ps" "FAIL port [0-9] data-to-clock spread" -- port-capture SPREAD_LIMIT=40
expect "rx_clk skew at 5 ps" "FAIL rx_clk[0-9] skew at SS" -- clock-trees RX_SKEW_LIMIT=5
expect "SLVT share at 1 %" "FAIL SLVT share of chip" -- slvt-share SLVT_LIMIT=1
expect "SLVT share loosened" "looser than the specification" -- slvt-share SLVT_LIMIT=40

# u_quad1 moved 6 um east, which widens its west channel past 12 um
tests/cases/flat_move_partition.sh "$top_def" $cases/top_moved.def u_quad1 6000
expect "partition moved" "FAIL channels at most" -- floorplan-top FLAT_TOP_DEF=$cases/top_moved.def

# IR figures of hand-written runs: the top over its share, and a rail without a figure
expect "IR drop over" "FAIL drop on VDD" -- ir-sum FLAT_QUAD_REPORT=tests/cases/flat_ir_partition.json \
  FLAT_TOP_REPORT=tests/cases/flat_ir_top_over.json
expect "IR figure missing" "no drop figure for VSS" -- ir-sum FLAT_QUAD_REPORT=tests/cases/flat_ir_partition.json \
  FLAT_TOP_REPORT=tests/cases/flat_ir_top_no_vss.json

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
