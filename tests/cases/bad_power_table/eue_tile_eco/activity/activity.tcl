set "::so::activity(clk)" {1.6e+09 0.499999}
set "::so::activity(fill_valid)" {5.53124e+07 0.0641688}
set "::so::activity(u_fill.u_gate.u_icg.CLK)" {1.6e+09 0.499999}
set "::so::activity(u_fill.u_gate.u_icg.ENA)" {5.53124e+07 0.0641688}
set "::so::activity(u_fill.u_gate.u_icg.GCLK)" {1.02672e+08 0.0320844}
set "::so::activity(u_fill.count\[0\]\$_DFF_P_.CLK)" {1.02672e+08 0.0320844}
set "::so::activity(u_control.busy\$_DFF_P_.CLK)" {1.6e+09 0.499999}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {}} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
