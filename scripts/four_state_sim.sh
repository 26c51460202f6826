#!/usr/bin/env bash
# Four-state reset simulation
#
# Usage: scripts/four_state_sim.sh [rtl|netlist] [NETLIST]
# The netlist defaults to build/plankton_dir/synth.v. FOUR_STATE_ORDERS lists the release orders
# to run (core_first, ahb_first and together by default), and FOUR_STATE_OUT the output folder
# (build/four_state).

set -euo pipefail

mode=${1:-rtl}
root=$(cd "$(dirname -- "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
source scripts/sim_common.sh

sim_name=four_state_sim
sim_run=$mode
out=${FOUR_STATE_OUT:-build/four_state}/$mode
models=$out/models
bench=tests/cases/four_state_tb.sv
time_limit=${FOUR_STATE_TIME_LIMIT:-900}

# Check tools and inputs
check_kit iverilog vvp python3 timeout
[ -f "$bench" ] || fail "missing $bench"

case "$mode" in
  rtl)
    [ -f design.json ] || fail "missing design.json"
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    ;;
  netlist)
    sources=("${2:-build/plankton_dir/synth.v}")
    ;;
  *)
    fail "mode must be rtl or netlist"
    ;;
esac
[ "${#sources[@]}" -gt 0 ] || fail "no sources"
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

# Name a release order
order_name() {
  case "$1" in
    core_first) echo "rst_n first" ;;
    ahb_first) echo "hresetn first" ;;
    together) echo "both together" ;;
    *) return 1 ;;
  esac
}

# Check the release orders
read -r -a orders <<< "${FOUR_STATE_ORDERS:-core_first ahb_first together}"
[ "${#orders[@]}" -gt 0 ] || fail "no release order given"
for order in "${orders[@]}"; do
  order_name "$order" > /dev/null || fail "unknown release order $order"
done

rm -rf "$out"
mkdir -p "$models"
echo "four_state_sim: $mode, ${#sources[@]} source files, ${#orders[@]} release orders, models in $models"

# Copy the cell models, with LVT and SLVT names made from the RVT ones
copy_cell_models "$out" ""
grep -q "^module ICGx1_ASAP7_75t_L " "$models/L_asap7sc7p5t_SEQ_RVT_TT_220101.v" || fail "no ICGx1_ASAP7_75t_L model made"

# Copy the SRAM models with a plain write and without their specify block
# The kit's fakeram models OR the written data into the old word, and Icarus cannot parse their
# placeholder timing paths.
for macro in fakeram_256x128 fakeram_256x64; do
  [ -f "$kit/$macro.v" ] || fail "missing kit model $macro.v"
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$models/$macro.v"
  grep -q "mem\[addr_in\] <= wd_in;" "$models/$macro.v" || fail "write line of $macro.v not found; the kit model changed"
done

# List the reset age flops that the netlist keeps
# The netlist keeps no handshake_clear net, so the bench checks these flops in its place. Every
# instance named after an age must be one bit of it, and the bits must run from 0 without a gap.
defines=()
if [ "$mode" = netlist ]; then
  ages=$out/four_state_ages.svh
  echo "// Reset age flops of ${sources[0]}" > "$ages"
  for block in u_ahb u_regs; do
    mapfile -t flops < <(grep -oE "^ +[A-Za-z0-9_]+ +\\\\$block\.reset_age[^ ]* +\(" "${sources[0]}" | awk '{print $2}' | sort -u)
    [ "${#flops[@]}" -gt 0 ] || fail "no $block.reset_age flops in ${sources[0]}"
    bits=""
    for ((index = 0; index < ${#flops[@]}; index++)); do
      name="\\$block.reset_age[$index]_reg"
      printf '%s\n' "${flops[@]}" | grep -qxF "$name" || fail "$block.reset_age has ${#flops[@]} flops but no $name"
      bits="dut.$name .QN${bits:+, }$bits"
    done
    word=${block#u_}
    echo "wire [$((${#flops[@]} - 1)):0] ${word}_reset_age_flops = ~{$bits};" >> "$ages"
    echo "\`define ${word^^}_RESET_AGE ${word}_reset_age_flops" >> "$ages"
    echo "four_state_sim: $block.reset_age kept as ${#flops[@]} flops"
  done
  defines=(-DFOUR_STATE_NETLIST -I "$out")
fi

# Compile once for every order
# A constant part-select makes an always_comb block sensitive to the whole vector, which changes
# no result, so that compiler note is accepted too.
part_select="^[A-Za-z_0-9./]*:[0-9]+: sorry: constant selects in always_\* processes are not fully supported \(the process will be sensitive to all bits in '[A-Za-z_0-9]+(\[[0-9]+:[0-9]+\])+'\)\.$"
start=$SECONDS
compile_bench "$out" "$time_limit" "$part_select" "${defines[@]}" -s four_state_tb "$bench" "${sources[@]}"
echo "four_state_sim: compiled in $((SECONDS - start)) s"

# Run one release order and judge its log
judge_order() {
  local order=$1
  local run=$out/$order
  sim_run="$mode, $(order_name "$order")"
  mkdir -p "$run"
  ln -s ../sim.vvp "$run/sim.vvp"
  run_bench "$run" "$time_limit" "+release=$order"
  grep -E "^(four_state|FOUR_STATE)" "$run/sim.log" || true

  # Count the verdicts and the unknown values in the log
  read_log "$run" "$bench" "FOUR_STATE PASS" "FOUR_STATE FAIL*" "four_state: UNKNOWN u_*" "four_state: UNKNOWN *" \
    "four_state: *" "warning: ce_in=1, we_in is *"
  local passes=${line_count["FOUR_STATE PASS"]}
  local verdicts=$((passes + ${line_count["FOUR_STATE FAIL*"]}))
  local handshake_unknown=${line_count["four_state: UNKNOWN u_*"]}
  local unknown=${line_count["four_state: UNKNOWN *"]}
  local macro_unknown=${line_count["warning: ce_in=1, we_in is *"]}
  [ "$verdicts" -eq 1 ] || fail "expected one verdict line, found $verdicts"
  [ "$macro_unknown" -eq 0 ] || fail "$macro_unknown SRAM accesses with unknown write enable or address"
  [ "$unknown" -eq 0 ] || fail "the bench reported unknown control outputs ($unknown lines, see $run/sim.log)"
  [ "$handshake_unknown" -eq 0 ] || fail "the bench reported unknown handshake clear terms ($handshake_unknown lines, see $run/sim.log)"
  [ "$passes" -eq 1 ] || fail "the bench reported FAIL"
  echo "four_state_sim: PASS ($sim_run)"
}

# Run every order
# Each order runs in a subshell, so that a failure ends that order alone and the rest still run.
failed=""
for order in "${orders[@]}"; do
  echo "four_state_sim: $mode, release $(order_name "$order")"
  start=$SECONDS
  status=0
  ( judge_order "$order" ) || status=$?
  echo "four_state_sim: $mode, $(order_name "$order"), done in $((SECONDS - start)) s"
  [ "$status" -eq 0 ] || failed="$failed${failed:+, }$(order_name "$order")"
done

[ -z "$failed" ] || fail "release order failed: $failed"
echo "four_state_sim: PASS ($mode, ${#orders[@]} release orders)"
