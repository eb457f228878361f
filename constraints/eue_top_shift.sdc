# Top constraints, scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Shift mode
# Hold scan_en high so that every flop takes its scan input and every clock
# gate is open
set_case_analysis 1 [get_ports scan_en]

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
# The tester's side takes 4 ns of the 10 ns shift period at every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Core ports, with chains 0 to 22
set core_in {nl_valid nl_index nl_data rs_ready el_valid el_data ed_ready scan_en}
set core_out {nl_ready rs_valid rs_index rs_data el_ready ed_valid ed_data}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_in scan_in[$chain]
  lappend core_out scan_out[$chain]
}
set core_in [get_ports $core_in]
set core_out [get_ports $core_out]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# APB ports, with chain 23
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[23]}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr scan_out[23]}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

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
