# Aggregator constraints, functional mode

# Core clock
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Functional mode
# Hold scan_en low so that scan muxes and clock-gate test pins pass only
# functional paths.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM banks have only a typical view, so they take 10% each way.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
# An output drives up to 80 um of top wire and one register pin, about 15 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 15 [all_outputs]

# Port budgets
# The outside takes 60% of the period each way. Inputs may change 55 ps ahead
# of the mean clock, which covers the 40 ps spread between partitions, OCV on
# both trees and the hold uncertainty, so the aggregator pads its own input
# paths.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_budget [expr {0.6 * $::core_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $outside_budget $inputs
set_input_delay {*}$outside -min -55 $inputs
set_output_delay {*}$outside -max $outside_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
