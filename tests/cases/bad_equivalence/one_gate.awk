# One gate changed in a netlist

# Turn the first two-input AND into an OR of the same drive and Vt
!changed && $1 ~ /^AND2x[0-9]+_ASAP7_75t_[A-Z]+$/ {
  sub(/AND2x/, "OR2x")
  changed = 1
  printf "one_gate: %s turned from AND2 to OR2\n", $2 > "/dev/stderr"
}

{ print }

END {
  if (!changed) {
    print "one_gate: no two-input AND in the netlist" > "/dev/stderr"
    exit 1
  }
}
