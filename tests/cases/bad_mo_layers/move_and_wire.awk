# Bad copy of a changed tile: one cell moved by a site, one M1 wire added

/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
/^NETS / { nets = 1 }

components && !moved && match($0, /\+ PLACED \( -?[0-9]+ /) {
  split(substr($0, RSTART, RLENGTH), words, " ")
  $0 = substr($0, 1, RSTART - 1) "+ PLACED ( " (words[4] + 54) " " substr($0, RSTART + RLENGTH)
  moved = 1
}

{ print }

nets && !wired && match($0, /\+ ROUTED M2 \( -?[0-9]+ -?[0-9]+ \)/) {
  split(substr($0, RSTART, RLENGTH), words, " ")
  printf "      NEW M1 ( %d %d ) ( %d * )\n", words[5], words[6], words[5] + 216
  wired = 1
}
