#!/usr/bin/env bash
# ============================================================================
# check_cases.sh : each layout check fails on its bad input
# ============================================================================
# Usage: scripts/check_cases.sh VIEWS_DIR FLOORPLAN_DEF PLACED_DEF [UTILIZATION [--spares]
#          [--pending FILE --utilization-miss KEY]]
# The pending arguments go to every floorplan check that holds the revision's
# own target, so that a listed miss of it does not decide a case.
set -u

views=$1
floorplan=$2
placed=$3
utilization=${4:-43}
shift $(( $# < 4 ? $# : 4 ))
spares=
miss=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --spares) spares=--spares; shift ;;
    --pending|--utilization-miss) miss+=("$1" "$2"); shift 2 ;;
    *) echo "CASE FAIL arguments: unknown argument $1"; exit 1 ;;
  esac
done
scripts=$(dirname "$0")
root=$(cd "$scripts/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  local code=$?
  if [[ $code -ne 0 ]] && grep -q "$pattern" <<<"$output"; then
    echo "CASE PASS $name: the check failed as it must"
  else
    echo "CASE FAIL $name: exit $code, expected a failure matching '$pattern'"
    echo "$output" | tail -5
    status=1
  fi
}

expect_pass() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "CASE PASS $name: the check passed as it must"
  else
    echo "CASE FAIL $name: the check failed on a good input"
    tail -5 "$work/$name.log"
    status=1
  fi
}

# copy separation
expect_failure separation_close_copies "copies a and b 4.60 um apart" \
  python3 "$scripts/check_separation.py" "$root/tests/cases/separation_close_copies.def" "$views"
expect_pass separation_apart \
  python3 "$scripts/check_separation.py" "$root/tests/cases/separation_apart.def" "$views"

# clock ownership
expect_failure clock_shared_buffer "clock cell clock_leaf_1 (sky130_fd_sc_hd__clkbuf_4) drives a, b" \
  python3 "$scripts/check_separation.py" "$root/tests/cases/clock_shared_buffer.def" "$views" --clock-ports clk
expect_pass clock_per_copy \
  python3 "$scripts/check_separation.py" "$root/tests/cases/clock_per_copy.def" "$views" --clock-ports clk

# reset ownership
expect_failure reset_shared_buffer "reset cell reset_buffer_1 (sky130_fd_sc_hd__buf_4) serves a, b" \
  python3 "$scripts/check_separation.py" "$root/tests/cases/reset_shared_buffer.def" "$views" --reset-ports rst_n
expect_pass reset_per_copy \
  python3 "$scripts/check_separation.py" "$root/tests/cases/reset_per_copy.def" "$views" --reset-ports rst_n

# utilization report
expect_failure utilization_unknown_cell "no LEF view of sky130_fd_sc_hd__nand2_9" \
  python3 "$scripts/report_utilization.py" "$views" "$root/tests/cases/utilization_unknown_cell.def"

# floorplan and scan targets, with the routing layer fault patched into a copy
mkdir -p "$work/tree/flow"
cp "$root/flow/config.tcl" "$work/tree/flow/config.tcl"
if patch -s -p1 -d "$work/tree" < "$root/tests/faults/routing_layer_met5.patch"; then
  expect_failure routing_layer_met5 "FAIL  layers       flow's top routing layer met5" \
    python3 "$scripts/check_floorplan.py" --floorplan "$floorplan" --placed "$placed" --views "$views" \
      --config "$work/tree/flow/config.tcl" --limits "$root/signoff/uplink_decoder.limits.toml" \
      --utilization "$utilization" "${miss[@]}"
else
  echo "CASE FAIL routing_layer_met5: the fault patch no longer applies"
  status=1
fi

# floorplan utilization held to a revision's figure that the floorplan misses
expect_failure utilization_off_target "FAIL  utilization  floorplan utilization [0-9.]* % (50 +- 0.5)" \
  python3 "$scripts/check_floorplan.py" --floorplan "$floorplan" --placed "$placed" --views "$views" \
    --config "$root/flow/config.tcl" --limits "$root/signoff/uplink_decoder.limits.toml" --utilization 50

# a miss of the utilization target under a key that the pending list lacks,
# and a pending row under which the utilization meets its target
printf 'other_item  a row of another item\n' > "$work/pending"
expect_failure utilization_miss_unlisted "FAIL  utilization  floorplan utilization [0-9.]* % (50 +- 0.5), not listed in $work/pending as base_utilization" \
  python3 "$scripts/check_floorplan.py" --floorplan "$floorplan" --placed "$placed" --views "$views" \
    --config "$root/flow/config.tcl" --limits "$root/signoff/uplink_decoder.limits.toml" --utilization 50 \
    --pending "$work/pending" --utilization-miss base_utilization
met=$(python3 "$scripts/report_utilization.py" "$views" "$floorplan" | awk 'NR == 2 { print $7 }')
printf 'base_utilization  a miss that is no longer one\n' > "$work/pending_met"
expect_failure utilization_row_met "FAIL  utilization  floorplan utilization [0-9.]* % ($met +- 0.5): met, but row base_utilization" \
  python3 "$scripts/check_floorplan.py" --floorplan "$floorplan" --placed "$placed" --views "$views" \
    --config "$root/flow/config.tcl" --limits "$root/signoff/uplink_decoder.limits.toml" --utilization "$met" \
    --pending "$work/pending_met" --utilization-miss base_utilization

# spare cells: demanded of a layout without them, or one spare input untied
if [[ $spares == --spares ]]; then
  sed '0,/( spares\.[^ ]*\.nand2_2_0 A ) /s///' "$placed" > "$work/untied.def"
  expect_failure spare_untied "FAIL  spares       spare inputs tied low, outputs open, flops clocked and reset with scan enabled (1 cells not)" \
    python3 "$scripts/check_floorplan.py" --floorplan "$floorplan" --placed "$work/untied.def" --views "$views" \
      --config "$root/flow/config.tcl" --limits "$root/signoff/uplink_decoder.limits.toml" \
      --utilization "$utilization" --spares
else
  expect_failure spares_missing "FAIL  spares       spare cells present" \
    python3 "$scripts/check_floorplan.py" --floorplan "$floorplan" --placed "$placed" --views "$views" \
      --config "$root/flow/config.tcl" --limits "$root/signoff/uplink_decoder.limits.toml" \
      --utilization "$utilization" "${miss[@]}" --spares
fi

exit $status
