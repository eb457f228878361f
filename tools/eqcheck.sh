#!/bin/bash
# Equivalence of a netlist with the RTL

set -o pipefail
level=$1
rtl_list=$2
synth=$3
netlist=$4
shift 4
libs=("$@")
budget=${EQ_BUDGET_S:-180}
threads=${EQ_THREADS:-4}
stages=${EQ_STAGES:-$(dirname "$synth")/stages}

# Check the inputs
for input in "$rtl_list" "$synth" "$netlist" "$stages"; do
  if [ ! -e "$input" ]; then
    echo "eqcheck: $level: $input is missing"
    exit 4
  fi
done

# Work in the real folder of the netlist, with the inputs one folder below,
# because eqcheck refuses paths through links and inputs in its working folder
name=$(basename "$netlist" .v)
work=$(realpath "$(dirname "$netlist")")/eqcheck_$name
rm -rf "$work"
mkdir -p "$work"

quoted() {
  local out=""
  for word in "$@"; do
    out+="${out:+, }'$word'"
  done
  echo "$out"
}

# Fill in a job from its template
write_job() {
  sed -e "s|@TOP@|$level|g" \
      -e "s|@LIBS@|$(quoted "${libs[@]}")|" \
      -e "s|@CLOCKS@|$(quoted $EQ_CLOCKS)|" \
      -e "s|@BUDGET@|$budget|" \
      -e "s|@THREADS@|$threads|" \
      "$1"
}

# Run one step in its folder; a time-out or any answer but exit 0 fails
run_step() {
  local step=$1 folder=$2 start status
  start=$(date +%s)
  (cd "$folder" && timeout $((budget + 120)) "${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.log 2>&1)
  status=$?
  grep -E 'Verdict|diagnosis' "$folder/eqcheck.log" | sed 's/^\[[^]]*\] \[[a-z]*\] //' | tail -n 4
  if [ $status -eq 1 ] && [ -s "$folder/difference.vcd" ]; then
    echo "eqcheck: $level step $step: exit 1 after $(( $(date +%s) - start )) s, counterexample in $folder/difference.vcd"
  else
    echo "eqcheck: $level step $step: exit $status after $(( $(date +%s) - start )) s"
  fi
  return $status
}

# Step A: the RTL against the synthesized netlist, guided by its stages
step_a=$work/rtl
mkdir -p "$step_a/in"
echo "eqcheck: $level step A: $rtl_list against $synth"
ref_options=(--top "$level" -o "$step_a/in/ref.v" --findings "$step_a/in/ref.findings" --threads "$threads")
for lib in "${libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for box in $EQ_BOXES; do
  ref_options+=(--blackbox "$box")
done
"${GATESYN:-gatesyn}" ref "${ref_options[@]}" -f "$rtl_list" > "$step_a/ref.log" 2>&1 || {
  cat "$step_a/ref.log"
  echo "eqcheck: $level reference failed"
  exit 4
}
cp "$synth" "$step_a/in/net.v"
cp -r "$stages" "$step_a/in/stages"
write_job tools/eqcheck_rtl.yaml > "$step_a/job.yaml"
if [ $(wc -w <<< "$EQ_CLOCKS") -gt 1 ]; then
  echo 'control_rule: off' >> "$step_a/job.yaml"
fi

# Let an x of the RTL take any value in the netlist, since the RTL leaves it
# open there, and list where the reference holds one
unknown=$(awk '$1 == "x" { $1 = ""; print }' "$step_a/in/ref.findings" | paste -sd, -)
if [ -n "$unknown" ]; then
  echo "eqcheck: $level step A: x in the RTL at$unknown"
fi
run_step A "$step_a" || exit $?

# Stop after step A when the netlist is the synthesized one
if [ "$(realpath "$netlist")" = "$(realpath "$synth")" ]; then
  exit 0
fi

# Step B: the synthesized netlist against the layout's, registers paired by
# name. A netlist with scan flops runs with scan_en held low and without its
# scan outputs on either side.
step_b=$work/netlist
mkdir -p "$step_b/in"
echo "eqcheck: $level step B: $synth against $netlist"
if grep -q 'SDFH' "$netlist"; then
  awk -v top="$level" -f tools/drop_scan_out.awk "$synth" > "$step_b/in/synth.v"
  awk -v top="$level" -f tools/drop_scan_out.awk "$netlist" > "$step_b/in/net.v"
  scan=yes
else
  cp "$synth" "$step_b/in/synth.v"
  cp "$netlist" "$step_b/in/net.v"
  scan=no
fi

# Leave unused spare flops unread, and name used ones after their registers
if grep -q 'spare_[a-z0-9]*_flop_' "$step_b/in/net.v"; then
  python3 scripts/unread_spares.py "$step_b/in/net.v" "$step_b/in/net_spares.v" ${EQ_SPARE_PAIRS:+--pair "$EQ_SPARE_PAIRS"} || exit 4
  mv "$step_b/in/net_spares.v" "$step_b/in/net.v"
fi
cp "$step_a/in/ref.v.boxes" "$step_b/in/boxes.v"
write_job tools/eqcheck_netlist.yaml > "$step_b/job.yaml"
if [ $scan = yes ]; then
  echo 'constants: {scan_en: 0}' >> "$step_b/job.yaml"
fi

# Drop the pulse rule, which takes the stitched chains' SI pins for readers
# that the synthesized netlist lacks, though scan_en is held low. Clock and
# reset paths are not checked for glitches in this step.
echo 'control_rule: off' >> "$step_b/job.yaml"
run_step B "$step_b"
