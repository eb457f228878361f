#!/bin/bash
# Four-state simulation run
# Usage: tools/fourstate.sh FILELIST LOG [netlist] [+PLUSARG ...]

set -o pipefail
filelist=$1
log=$2
shift 2

options=()
if [ "$1" = netlist ]; then
  # Cell models carry specify blocks that the netlist run does not time
  options+=(-nospecify)
  shift
fi

echo "fourstate: ${POPPY:-poppy} sim -f $filelist (log $log)"
"${POPPY:-poppy}" sim -f "$filelist" --top eue_fourstate_tb --seed 1 --threads "${THREADS:-4}" \
  "${options[@]}" "$@" 2>&1 | tee "$log"
