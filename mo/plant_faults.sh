#!/bin/bash
# Planted faults of the revision-3 RTL, each of which the bench must fail
set -u
src=$1
work=$2
verilator=${VERILATOR:-verilator}

# Build a copy of the bench with one file edited, run the revision-3 steps,
# and pass only when at least one run fails
plant() {
  local name=$1 file=$2 edit=$3 dir=$work/$1 failed=0
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  sed -e "$edit" "$src/rtl/$file" > "$dir/rtl/$file"
  if cmp -s "$src/rtl/$file" "$dir/rtl/$file"; then
    echo "mo-faults: $name: the edit changed nothing"
    return 1
  fi
  sed "s|^$src/rtl/$file\$|$dir/rtl/$file|" "$src/tb/bench.f" > "$dir/bench.f"
  grep -qx "$dir/rtl/$file" "$dir/bench.f" || { echo "mo-faults: $name: $file is missing from tb/bench.f"; return 1; }
  "$verilator" --binary --timing -Wno-fatal --top-module eue_tb -f "$dir/bench.f" -I"$src/tb" -Mdir "$dir/obj" -j 4 \
    > "$dir/build.log" 2>&1 || { echo "mo-faults: $name: the bench does not build"; tail -n 5 "$dir/build.log"; return 1; }
  for run in "+test=apb_errors +eco=window +mo=window" "+test=reset_core +eco=reset_core +mo=reset_core" \
      "+test=reset_both +mo=features +cases=$src/tests/cases" "+test=workload +eco=workload +mo=workload +cases=$src/tests/cases"; do
    "$dir/obj/Veue_tb" $run +period_ns=1.25 > "$dir/run.log" 2>&1
    if ! tail -n 5 "$dir/run.log" | grep -q '^BENCH PASS'; then
      failed=$((failed + 1))
      echo "mo-faults: $name: ${run%% +cases*} fails: $(grep -m1 '^BENCH FAIL' "$dir/run.log" | cut -c1-110)"
    fi
  done
  if [ $failed -eq 0 ]; then
    echo "mo-faults: $name: every run passed, so the bench misses this fault"
    return 1
  fi
}

status=0
plant select_ignored eue_tile_writeback.sv \
  's/assign feature_chosen = new_state\[7\*feature_select +: 7\];/assign feature_chosen = new_state[6:0];/' || status=1
plant select_kept_in_reset eue_tile_params.sv \
  '/if (!rst_n) begin/{n;s/feature <= .0;/feature <= feature;/}' || status=1
plant slot_decode eue_tile_params.sv \
  "s/config_write \&\& config_write_slot == 4'd2/config_write \&\& config_write_slot[1]/" || status=1
plant readback_bit eue_tile_writeback.sv \
  "s/4'd2:    config_read_data = {29'd0, feature_select};/4'd2:    config_read_data = {29'd0, feature_select[2:1], 1'b0};/" || status=1
if [ $status -eq 0 ]; then
  echo "mo-faults: the bench fails on every planted fault, as it must"
fi
exit $status
