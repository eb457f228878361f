#!/bin/bash
# Synthesis of one level, redone only when its inputs change

set -o pipefail
level=$1
out_dir=${SYNTH_OUT:-build/$level}
sdc=${SYNTH_SDC:?must name the grade file and the level constraints}
file_list=${SYNTH_FILE_LIST:-rtl/$level.f}
mkdir -p "$out_dir"

# Hash every input, settings and program version included
rtl_files=$(cat "$file_list")
stamp=$( {
  "$GATESYN" --version
  echo "$SYNTH_VT $SYNTH_EFFORT $SYNTH_BOXES"
  if [ -n "$SYNTH_CLOCK_GATING" ]; then echo "clock gating $SYNTH_CLOCK_GATING"; fi
  if [ -n "$SYNTH_DONT_USE" ]; then echo "dont use $SYNTH_DONT_USE"; fi
  sha256sum tools/synth.tcl "$file_list" $rtl_files $sdc $SYNTH_EXTRA_LIBS
} | sha256sum | cut -d' ' -f1 )
if [ -f "$out_dir/1_synth.v" ] && [ "$stamp" = "$(cat "$out_dir/1_synth.stamp" 2>/dev/null)" ]; then
  echo "synth: $level is up to date"
  exit 0
fi
rm -f "$out_dir/1_synth.stamp"

# Keep the last netlist, so that an equal one keeps its date for later stages
if [ -f "$out_dir/1_synth.v" ]; then
  cp -p "$out_dir/1_synth.v" "$out_dir/1_synth.last.v"
fi

# Join the grade file and the level's constraints, since each SDC that
# synthesis reads starts with no variables of the one before
cat $sdc > "$out_dir/1_synth.sdc"

# Synthesize
echo "synth: $level from $file_list"
export SYNTH_THREADS SYNTH_VT SYNTH_VT_LEF SYNTH_EFFORT SYNTH_EXTRA_LIBS SYNTH_CLOCK_GATING SYNTH_DONT_USE FLOW_HOME
"$GATESYN" tools/synth.tcl "$level" "$file_list" "$out_dir/1_synth.sdc" "$out_dir" $SYNTH_BOXES 2>&1 \
  | tee "$out_dir/1_synth.log" || {
  echo "synth: $level failed, see $out_dir/1_synth.log"
  exit 1
}

# Refuse a netlist made with a constraint that could not be read
if grep -q 'SDC-002' "$out_dir/1_synth.log"; then
  echo "synth: $level read its constraints with errors, see $out_dir/1_synth.log"
  exit 1
fi

# Count the Vt mix
if cmp -s "$out_dir/1_synth.v" "$out_dir/1_synth.last.v"; then
  touch -r "$out_dir/1_synth.last.v" "$out_dir/1_synth.v"
  echo "synth: $level netlist unchanged"
fi
rm -f "$out_dir/1_synth.last.v"
awk -f tools/vt_mix.awk "$out_dir/synth_cells.txt" | tee "$out_dir/synth_vt.txt" || exit 1
echo "$stamp" > "$out_dir/1_synth.stamp"
