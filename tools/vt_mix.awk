# Vt mix of a cell usage report

# Count cells by the suffix of their names
$1 ~ /^[0-9]+$/ && $3 ~ /_ASAP7_75t_/ {
  vt = $3
  sub(/.*_ASAP7_75t_/, "", vt)
  count[vt] += $1
  area[vt] += $2
  cells += $1
  cell_area += $2
}
$1 ~ /^[0-9]+$/ && $3 ~ /^(fakeram|eue_)/ {
  macros += $1
  macro_area += $2
}

# Print the shares
END {
  printf "standard cells %d, area %.1f um2\n", cells, cell_area
  for (vt in count) {
    printf "  %-3s %7d cells (%.1f%%), area %.1f um2\n", vt, count[vt], 100 * count[vt] / cells, area[vt]
  }
  printf "macros %d, area %.1f um2\n", macros, macro_area
  if (cells && 100 * count["SL"] / cells > 32) {
    printf "SLVT share over the limit of 32%%\n"
    exit 1
  }
}
