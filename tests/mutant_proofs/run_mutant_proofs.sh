#!/bin/bash
# Tile mutant checks; usage: run_mutant_proofs.sh main|planted
set -u
cd "$(dirname "$0")/../.."
here=$(pwd)/tests/mutant_proofs
set_name=${1:-main}

# The proof scripts name the patched copies under this folder
work=build/mutant_proofs

fail() {
  echo "mutant-proofs: FAIL $1"
  exit 1
}

# check, kind, harness, task, patch, outcome
main_checks=(
  "reset-values          proof  tile_reset_values  design                   -                                 pass"
  "wgt-out-last-reset    proof  tile_reset_values  wgt_out_last_reset       mutants/wgt_out_last_reset.patch  caught"
  "recon-gate-reset      proof  tile_reset_values  recon_gate_reset         mutants/recon_gate_reset.patch    caught"
  "idle-bus              bench  idle_bus_tb        design                   -                                 pass"
  "scan-select-bound     bench  idle_bus_tb        scan_select_bound        mutants/scan_select_bound.patch   caught"
  "window-position-zero  proof  recon_shadow       window_position_zero     mutants/window_position_zero.patch pass"
  "flag-copy-infinity    proof  recon_shadow       flag_copy_infinity       mutants/flag_copy_infinity.patch  pass"
  "lane-enable-on        proof  lane_shadow        lane_enable_on           mutants/lane_enable_on.patch      pass"
  "lane-select-bound-0   proof  select_shadow      lane_select_bound_0      mutants/lane_select_bound.patch   pass"
  "lane-select-bound-1   proof  select_shadow      lane_select_bound_1      mutants/lane_select_bound.patch   pass"
  "lane-select-bound-2   proof  select_shadow      lane_select_bound_2      mutants/lane_select_bound.patch   pass"
  "lane-select-bound-3   proof  select_shadow      lane_select_bound_3      mutants/lane_select_bound.patch   pass"
)
planted_checks=(
  "window-position-six   proof  recon_shadow       planted_window_position  planted/window_position_six.patch caught"
  "flag-copy-sign        proof  recon_shadow       planted_flag_copy        planted/flag_copy_sign.patch      caught"
  "lane-enable-flag-clear proof lane_shadow       planted_lane_enable      planted/lane_enable_flag_clear.patch caught"
  "lane-select-late      proof  select_shadow      planted_lane_select      planted/lane_select_late.patch    caught"
)
case $set_name in
  main) checks=("${main_checks[@]}") ;;
  planted) checks=("${planted_checks[@]}") ;;
  *) fail "unknown set $set_name" ;;
esac

# tools
for tool in sby yosys yices-smt2 verilator patch; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

tile_files=(dpa_lane dpa_product dpa_recon dpa_round dpa_tile dpa_tile_reset)

# A patched copy of the tile, named after the patch, and the same modules renamed so that a harness
# can hold both versions
prepare() {
  local patch_file=$1
  local source=$work/src/$(basename "$patch_file" .patch)
  rm -rf "$source"
  mkdir -p "$source/rtl/tile"
  cp rtl/tile/*.sv "$source/rtl/tile/"
  (cd "$source" && patch -s -p1 < "$here/$patch_file") || return 1
  for module in lane recon round; do
    sed -e 's/\bdpa_lane\b/dpa_lane_mutant/g' -e 's/\bdpa_recon\b/dpa_recon_mutant/g' \
        -e 's/\bdpa_round\b/dpa_round_mutant/g' "$source/rtl/tile/dpa_$module.sv" > "$source/dpa_${module}_mutant.sv"
  done
  mv "$source"/rtl/tile/*.sv "$source/"
  rm -rf "$source/rtl"
}

# SymbiYosys task: prints PASS, FAIL with its failed assertions, or the status that stopped it
run_proof() {
  local harness=$1 task=$2 log=$3
  (cd "$here" && sby -f -j 1 --prefix "$work/$harness" "$harness.sby" "$task") > "$log" 2>&1
  local verdict
  verdict=$(cut -d ' ' -f 1 "$work/${harness}_$task/status" 2> /dev/null)
  echo "${verdict:-ERROR}"
  grep -h 'failed assertion' "$work/${harness}_$task/logfile.txt" 2> /dev/null | sed 's/^.*summary: *//' | sort -u | head -n 3
}

# Tile bench with the idle bus on the design or a patched copy: prints PASS, FAIL with its first
# errors, or ERROR
run_bench() {
  local task=$1 patch_file=$2 log=$3
  local files=()
  for file in "${tile_files[@]}"; do
    if [ "$patch_file" = - ]; then
      files+=("rtl/tile/$file.sv")
    else
      files+=("$work/src/$(basename "$patch_file" .patch)/$file.sv")
    fi
  done
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         -Wno-TIMESCALEMOD --top-module idle_bus_tb -o idle_bus --Mdir "$work/bench_$task" \
         rtl/common/mirid_pkg.sv rtl/common/dpa_clock_gate.sv "${files[@]}" tests/egress_equiv/icg_model.sv \
         "$here/idle_bus_tb.sv" > "$log" 2>&1; then
    echo ERROR
    return
  fi
  timeout 60 "$work/bench_$task/idle_bus" >> "$log" 2>&1
  if grep -q '^IDLE_BUS PASS' "$log"; then
    echo PASS
  elif grep -q '^IDLE_BUS FAIL [0-9]* errors' "$log" && grep -q '^ERROR lane' "$log"; then
    echo FAIL
    grep '^ERROR' "$log" | head -n 2
  else
    echo ERROR
  fi
}

# A check passes when a proof or the bench passes on the design or on a mutant that changes no
# port, and when it fails with a counterexample or result error on a mutant that does.
status=0
for check in "${checks[@]}"; do
  read -r name kind harness task patch_file outcome <<< "$check"
  start=$SECONDS
  log=$work/$name.log
  if [ "$patch_file" != - ] && ! prepare "$patch_file" > "$log" 2>&1; then
    echo "FAIL  $name: $patch_file does not apply"
    status=1
    continue
  fi
  if [ "$kind" = proof ]; then
    result=$(run_proof "$harness" "$task" "$log")
  else
    result=$(run_bench "$task" "$patch_file" "$log")
  fi
  verdict=$(head -n 1 <<< "$result")
  elapsed=$((SECONDS - start))
  if { [ "$outcome" = pass ] && [ "$verdict" = PASS ]; } || { [ "$outcome" = caught ] && [ "$verdict" = FAIL ]; }; then
    printf 'PASS  %-22s %-6s %-7s %4d s\n' "$name" "$kind" "$verdict" "$elapsed"
  else
    printf 'FAIL  %-22s %-6s %-7s %4d s  (%s expected, see %s)\n' "$name" "$kind" "$verdict" "$elapsed" \
      "$([ "$outcome" = pass ] && echo PASS || echo FAIL)" "$log"
    status=1
  fi
  tail -n +2 <<< "$result" | sed 's/^/      /'
done

if [ $status -eq 0 ]; then
  echo "mutant-proofs $set_name: PASS"
else
  echo "mutant-proofs $set_name: FAIL, logs in $work"
fi
exit $status
