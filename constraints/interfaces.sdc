# Port environment, budgets, crossings and derates shared by every mode

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival $core_clock]
set axi_side [at_mean_arrival $axi_clock]

# NoC
set noc_inputs [get_ports -filter "direction == input" noc_*]
set noc_outputs [get_ports -filter "direction == output" noc_*]
set_input_delay {*}$core_side -max 440 $noc_inputs
set_input_delay {*}$core_side -min 0 $noc_inputs
set_output_delay {*}$core_side -max 500 $noc_outputs
set_output_delay {*}$core_side -min 0 $noc_outputs

# Neighbor link
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core_side -max 625 $link_inputs
set_input_delay {*}$core_side -min 0 $link_inputs
set_output_delay {*}$core_side -max 625 $link_outputs
set_output_delay {*}$core_side -min 0 $link_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_side -max 1100 $axi_inputs
set_input_delay {*}$axi_side -min 0 $axi_inputs
set_output_delay {*}$axi_side -max 1100 $axi_outputs
set_output_delay {*}$axi_side -min 0 $axi_outputs

# Scan data
# The chain ends are timed against clk in every mode. Half the core period is left outside.
set_input_delay {*}$core_side -max 625 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 625 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# Resets
# rst_n and axi_rst_n are asserted asynchronously from outside and enter through two-flop
# synchronizers, so their paths are bounded to one core period and need no hold check.
# The zero input delays only give the ports a clock, so that the bound counts as a constraint.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$axi_side 0 [get_ports axi_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Clock domain crossings
if {$core_clock ne $axi_clock} {
  # Every crossing between core_clk and axi_clk goes through a sync_cell synchronizer under a
  # request and acknowledge handshake, so each direction is bounded to one core period without hold.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks $axi_clock]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks $axi_clock] -to [get_clocks $core_clock]
  set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $axi_clock]
  set_false_path -hold -from [get_clocks $axi_clock] -to [get_clocks $core_clock]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have a typical view only, so they carry twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
