#!/bin/bash
# Plankton-DIR own checks of a finished layout
#
# Runs the checks that the sign-off command does not make: the four-state reset simulation of the
# RTL and the synthesized netlist in each release order of the resets, the reset paths into the
# register handshake in the final and the synthesized netlist, the scan shift through every chain of
# the final database, the spare pool where the build has one, and the targets that sign-off does not
# measure. Each check's log goes to OWN_OUT/NAME.log (build/own).
#
# A failed check, or a failed item of the target check, is open rather than failed when
# signoff/pending has a row for it: DESIGN:own:NAME for a whole check, or DESIGN:targets:ITEM for
# one target, where DESIGN is OWN_NAME (plankton_dir, or plankton_dir_900 for the 900 MHz grade).
# Anything else that fails, or a check that does not run to its closing line, fails this script.
set -uo pipefail

design=${OWN_NAME:-plankton_dir}
out=${OWN_OUT:-build/own}
pending=signoff/pending
mkdir -p "$out"

# Tell whether signoff/pending has a row for a key
listed() {
  [ -f "$pending" ] && awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' "$pending"
}

failed=0
open=0

# Run one check and judge it as a whole
run_check() {
  local name=$1
  shift
  echo "own: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "own: $name PASS"
  elif listed "$design:own:$name"; then
    echo "own: $name OPEN (listed in $pending), see $out/$name.log"
    tail -3 "$out/$name.log"
    open=$((open + 1))
  else
    echo "own: $name FAIL, see $out/$name.log"
    tail -5 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# Show a check's verdict lines from its log
verdicts() {
  grep -E "$2" "$out/$1.log" || true
}

result=${RESULT_DIR:-build/plankton_dir}
run_check four_state_rtl make --no-print-directory four-state-rtl
verdicts four_state_rtl "^four_state_sim: (PASS|FAIL) \("
run_check four_state_netlist make --no-print-directory four-state-netlist
verdicts four_state_netlist "^four_state_sim: (PASS|FAIL) \("
run_check reset_paths_final make --no-print-directory reset-paths RESET_PATHS_NETLIST="$result/final.v"
verdicts reset_paths_final "^reset_paths: (PASS|FAIL)"
run_check reset_paths_synth make --no-print-directory reset-paths RESET_PATHS_NETLIST="$result/synth.v"
verdicts reset_paths_synth "^reset_paths: (PASS|FAIL)"
run_check scan_shift make --no-print-directory scan-sim
if [ "${SPARE_POOL:-1}" = 1 ]; then
  run_check spares make --no-print-directory spares
fi

# The target check is judged item by item
echo "own: targets"
make --no-print-directory targets > "$out/targets.log" 2>&1
status=$?
if ! grep -q "^[0-9]* passed, [0-9]* failed$" "$out/targets.log"; then
  echo "own: targets FAIL, no closing line (status $status), see $out/targets.log"
  tail -5 "$out/targets.log"
  failed=$((failed + 1))
else
  grep "^PASS  \|^FAIL  " "$out/targets.log"
  while read -r verdict item rest; do
    item=${item%:}
    if listed "$design:targets:$item"; then
      echo "own: targets item $item OPEN (listed in $pending)"
      open=$((open + 1))
    else
      echo "own: targets item $item FAIL"
      failed=$((failed + 1))
    fi
  done < <(grep "^FAIL  " "$out/targets.log")
  if [ "$status" -ne 0 ] && ! grep -q "^FAIL  " "$out/targets.log"; then
    echo "own: targets FAIL, status $status with no failed item"
    failed=$((failed + 1))
  fi
fi

echo "own: $failed failed, $open open"
[ "$failed" -eq 0 ]
