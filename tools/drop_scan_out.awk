# Netlist without its scan outputs

# Gather the top module's port list
$0 ~ "^module " top "[ (]" { header = 1 }
header {
  text = text $0 "\n"
  if ($0 ~ /\);/) {
    header = 0
    gsub(/[ \t\n]*scan_out[ \t\n]*,/, "", text)
    gsub(/,[ \t\n]*scan_out[ \t\n]*\)/, ")", text)
    printf "%s", text
  }
  next
}

# Declare scan_out as a wire
/^[ \t]*output[ \t].*scan_out;/ { sub(/output/, "wire") }
{ print }
