#!/bin/bash
# Equivalence of a netlist with the RTL

set -o pipefail
level=$1
netlist=$2
clocks=$3
boxes=$4
shift 4
libs=("$@")

# Work in the real build folder, with the inputs one folder below, because
# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath build)/$level/eqcheck_$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work/in"

# Compare a netlist with scan flops in functional mode without its scan outputs
if grep -q 'SDFH' "$netlist"; then
  scan=yes
else
  scan=no
fi
echo "eqcheck: $netlist against rtl/$level.f (scan: $scan)"

# Write the reference from the RTL
ref_options=(--top "$level" -o "$work/in/ref.v" --findings "$work/in/ref.findings" --threads "$EQ_THREADS")
for lib in "${libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for box in $boxes; do
  ref_options+=(--blackbox "$box")
done
if [ $scan = yes ]; then
  ref_options+=(--remove-port scan_out)
fi
"${GATESYN:-gatesyn}" ref "${ref_options[@]}" -f "rtl/$level.f" > "$work/ref.log" 2>&1 || {
  cat "$work/ref.log"
  echo "eqcheck: $level reference failed"
  exit 4
}

# Copy the netlist and the synthesis stages
if [ $scan = yes ]; then
  awk -v top="$level" -f tools/drop_scan_out.awk "$netlist" > "$work/in/net.v"
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "build/$level/stages" "$work/in/stages"

# Fill in the job
quoted() {
  local out=""
  for word in "$@"; do
    out+="${out:+, }'$word'"
  done
  echo "$out"
}
sed -e "s|@TOP@|$level|g" \
    -e "s|@LIBS@|$(quoted "${libs[@]}")|" \
    -e "s|@CLOCKS@|$(quoted $clocks)|" \
    -e "s|@BUDGET@|${EQ_BUDGET_S:-3600}|" \
    -e "s|@THREADS@|${EQ_THREADS:-4}|" \
    tools/eqcheck.yaml > "$work/job.yaml"
if [ $scan = yes ]; then
  echo 'constants: {scan_en: 0}' >> "$work/job.yaml"
fi
# Hold the resets for eight ticks, so that a register without a reset, such
# as a pin register, starts from a state that the RTL also reaches
if [ -n "$EQ_RESET" ]; then
  echo "reset: {$EQ_RESET}" >> "$work/job.yaml"
  echo 'reset_cycles: 8' >> "$work/job.yaml"
fi
if [ $(wc -w <<< "$clocks") -gt 1 ]; then
  echo 'control_rule: off' >> "$work/job.yaml"
fi

# Run the proof; only exit 0 passes
cd "$work"
start=$(date +%s)
"${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.log 2>&1
status=$?
grep -E 'Verdict|diagnosis' eqcheck.log | tail -n 4
echo "eqcheck: $level $(basename "$netlist") exit $status after $(( $(date +%s) - start )) s"
exit $status
