# Clock-gate Liberty for the timer

# The kit's clock gates give their rising CLK to GCLK arc no condition, beside
# a falling arc under "(ENA) + (!ENA * SE)". With SE held at 1 in scan shift
# that condition is always true, so the timer disables the unconditional arc as
# a default one, and no rising clock passes a gate. Copy the Liberty without
# that condition, as the sign-off run times it.

/\{ *$/ { type = "" }
/^ *timing_type *: / { type = $3 }

type == "combinational_fall;" && /^ *when *: *"\(ENA\) \+ \(!ENA \* SE\)";/ {
  dropped++
  next
}

{ print }

END {
  if (!dropped) {
    print "clock_gate_liberty: no clock-gate arc condition found" > "/dev/stderr"
    exit 1
  }
  printf "clock_gate_liberty: %d clock-gate arc conditions dropped\n", dropped > "/dev/stderr"
}
