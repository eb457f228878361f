# Top constraints, functional mode

# Core clock
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Clock crossings
# The APB request and acknowledge cross through two-stage synchronizers, and
# the held address, data and read-data registers are stable for two cycles of
# the receiving clock before they are read. Each path between the clocks is
# bounded by one core period and needs no hold check.
# Bound core to APB paths by one core period
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound APB to core paths by one core period
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold between the asynchronous clocks, as the synchronizers resolve it
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold between the asynchronous clocks, as the synchronizers resolve it
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Functional mode
# Hold scan_en low so that scan muxes and clock-gate test pins pass only
# functional paths
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The node banks have only a typical view, so their delays take 10% each way.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]
set_load 15 [get_ports {el_ready ed_valid ed_data}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# West edge: node-state load and receiver-sum readout
set west_in [get_ports {nl_valid nl_index nl_data rs_ready}]
set west_out [get_ports {nl_ready rs_valid rs_index rs_data}]
set_input_delay {*}$core -max 500 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 500 $west_out
set_output_delay {*}$core -min 0 $west_out

# South edge: edge load and edge-state drain
set south_in [get_ports {el_valid el_data ed_ready}]
set south_out [get_ports {el_ready ed_valid ed_data}]
set_input_delay {*}$core -max 600 $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max 600 $south_out
set_output_delay {*}$core -min 0 $south_out

# North edge: APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# North edge: scan, chains 0 to 22 on clk and chain 23 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
set core_test_in [get_ports [concat scan_en $core_scan_in]]
set core_test_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 600 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max 600 $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set_input_delay {*}$apb -max 600 [get_ports {scan_in[23]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb -max 600 [get_ports {scan_out[23]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[23]}]

# Scan data moves only while scan_en is high, and this mode holds it low, so
# no functional value crosses a scan port. Drop setup on the scan ports here;
# hold stays, and the shift mode times them against their own budget.
set_false_path -setup -from [get_ports {scan_in[*]}]
# Scan outputs change only by shifting, which this mode never does
set_false_path -setup -to [get_ports {scan_out[*]}]

# Reset pins
# rst_n is asynchronous and reaches only its synchronizer, so one core
# period bounds it
set_max_delay $::core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves a late rst_n, so its first stage needs no hold
# check
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches only its synchronizer, so one APB
# period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# The synchronizer resolves a late presetn, so its first stage needs no
# hold check
set_false_path -hold -from [get_ports presetn]
