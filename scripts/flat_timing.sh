#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export FLAT_TIMING_DIR=${FLAT_TIMING_DIR:-$root/build/flat_timing}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF}
time_limit=${FLAT_TIME_LIMIT:-3600}
threads=${THREADS:-4}

fail() {
  echo "flat_timing: FAIL  $*" >&2
  exit 1
}

# INPUTS
command -v sta > /dev/null || fail "sta is not installed"
for file in "${BANK_NETLIST:=$root/build/tag_bank/6_final.v}" "${TOP_NETLIST:=$root/build/slc_tag_engine/6_final.v}" \
            "${BANK_SPEF:=$root/build/tag_bank/${BANK_FINAL_SOURCE:-6_eco}.spef}" "${TOP_SPEF:=$root/build/slc_tag_engine/${TOP_FINAL_SOURCE:-6_budget}.spef}"; do
  [[ -s $file ]] || fail "missing $file"
done
export BANK_NETLIST TOP_NETLIST BANK_SPEF TOP_SPEF
for mode in $modes; do
  [[ $mode == func || $mode == shift ]] || fail "no mode $mode (func, shift)"
done
for corner in $corners; do
  [[ $corner == SS || $corner == TT || $corner == FF ]] || fail "no corner $corner (SS, TT, FF)"
done
mkdir -p "$FLAT_TIMING_DIR"
summary=$FLAT_TIMING_DIR/summary.txt
rm -f "$summary"

# SESSIONS
# One sta session for each mode and corner. A session that stops, crashes or runs out
# of time leaves no complete results file, and that fails the check.
for mode in $modes; do
  for corner in $corners; do
    work=$FLAT_TIMING_DIR/$mode/$corner
    rm -rf "$work"
    mkdir -p "$work"
    start=$(date +%s)
    status=0
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner timeout "$time_limit" \
      sta -no_splash -exit -threads "$threads" "$root/scripts/flat_timing.tcl" > "$work/sta.log" 2>&1 || status=$?
    echo "flat_timing: $mode $corner took $(( $(date +%s) - start )) s"
    if (( status == 124 )); then
      fail "$mode $corner ran past $time_limit s, see $work/sta.log"
    fi
    if (( status != 0 )) || ! grep -qx "complete 1" "$work/results.txt" 2> /dev/null; then
      reason=$(grep -m1 -E "^Error" "$work/sta.log" || true)
      fail "$mode $corner stopped (exit $status): ${reason:-no error line, the session crashed}; see $work/sta.log"
    fi
    # The reader's warnings name objects of the netlist that a SPEF or the link could not find.
    warnings=$(grep -cE "^Warning.*(\.spef|not found|black box|unknown)" "$work/sta.log" || true)
    if (( warnings > 0 )); then
      fail "$mode $corner: $warnings SPEF or link warnings, first: $(grep -m1 -E "^Warning.*(\.spef|not found|black box|unknown)" "$work/sta.log")"
    fi
  done
done

# SUMMARY
# Every figure must be in its session's results, so a missing one fails here.
value() {
  local found
  found=$(awk -v key="$2" '$1 == key { $1 = ""; sub(/^ /, ""); print; exit }' "$1")
  [[ -n $found ]] || fail "no $2 in $1"
  echo "$found"
}
banks=${BANK_INSTANCES:-u_bank0 u_bank1 u_bank2 u_bank3}
violations=0
lines=()
for mode in $modes; do
  for corner in $corners; do
    results=$FLAT_TIMING_DIR/$mode/$corner/results.txt
    for check in setup hold; do
      wns=$(value "$results" ${check}_wns_ps)
      tns=$(value "$results" ${check}_tns_ps)
      failing=$(value "$results" ${check}_failing_endpoints)
      crossing=$(value "$results" ${check}_failing_crossing)
      boundary=$(value "$results" ${check}_boundary_worst_ps)
      in_banks=0
      for instance in $banks; do
        count=$(value "$results" ${check}_failing_in_$instance)
        in_banks=$(( in_banks + count ))
      done
      lines+=("$(printf "%-6s %-6s %-6s %10s %12s %8s %8s %8s %10s" $mode $corner $check "$wns" "$tns" "$failing" "$in_banks" "$crossing" "$boundary")")
      violations=$(( violations + failing ))
    done
    cells=$(value "$results" leaf_instances)
    loaded=$(value "$results" unannotated_drivers)
    unloaded=$(value "$results" unannotated_unloaded_drivers)
    lines+=("       $mode $corner: $cells cells; without full parasitics $loaded loaded and $unloaded unloaded drivers")
  done
done
for mode in $modes; do
  if [[ " $corners " == *" SS "* ]]; then
    results=$FLAT_TIMING_DIR/$mode/SS/results.txt
    ports=$(value "$results" budget_ports)
    not_held=$(value "$results" budget_not_held)
    untimed=$(value "$results" budget_untimed)
    lines+=("budget table $mode SS: $ports ports, $not_held not held, $untimed untimed; $FLAT_TIMING_DIR/$mode/SS/budget_table.rst")
  fi
done
{
  echo "Flat timing of slc_tag_engine with the tag_bank netlist in $banks"
  echo "bank $BANK_NETLIST, $BANK_SPEF"
  echo "top $TOP_NETLIST, $TOP_SPEF"
  echo
  printf "%-6s %-6s %-6s %10s %12s %8s %8s %8s %10s\n" mode corner check wns_ps tns_ps failing in_banks crossing boundary_ps
  printf "%s\n" "${lines[@]}"
} > "$summary"
cat "$summary"
if (( violations > 0 )); then
  fail "$violations failing endpoints, see $summary"
fi
echo "flat_timing: PASS"
