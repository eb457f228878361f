# Port delays of one port dropped from a hand-off SDC

# Leave out every set_input_delay and set_output_delay of the port named by -v port=NAME
($1 == "set_input_delay" || $1 == "set_output_delay") && index($0, "[get_ports {" port "}]") {
  dropped++
  next
}

{ print }

END {
  if (!dropped) {
    printf "drop_port_delay: no port delay of %s in the file\n", port > "/dev/stderr"
    exit 1
  }
  printf "drop_port_delay: %d port delays of %s dropped\n", dropped, port > "/dev/stderr"
}
