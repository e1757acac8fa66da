# Slice constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Hold scan enable high, so that every flop shifts its chain.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, so that the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The vertex store macros have only a typical view, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets
#
# Functional ports keep their functional budgets, which the 10 ns shift
# clock covers easily. Scan data gets half the shift period outside, for the
# top's wiring from its scan pins to this slice.
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n in_valid in_data* in_vlast in_plast cmd_* cfg_* ft_near_cmd_* ft_near_cfg_* ft_far_out_* ft_far_stat_* ft_far_credit}]
set outputs [get_ports {in_credit stat_* out_* ft_near_out_* ft_near_stat_* ft_near_credit ft_far_in_* ft_far_cmd_* ft_far_cfg_*}]
set_input_delay {*}$outside -max 650 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 650 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan data
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
