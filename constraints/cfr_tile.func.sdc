# cfr_tile functional mode

# compute clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# The flow sets scan_free to leave scan_en unheld, so that repair also sees
# the shift paths into SI. Its own paths to every SE pin only ever switch
# at the shift rate, so the flow leaves them out. Sign-off holds it low.
if {[info exists ::scan_free] && $::scan_free} {
  # flow only: scan_en switches at the shift rate
  set_false_path -from [get_ports scan_en]
} else {
  # functional mode: no shift
  set_case_analysis 0 [get_ports scan_en]
}

# functional mode: resets from the rst_n edge register
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset, broadcast and coefficient load
set edge_inputs [get_ports {rst_n bc_* ld_*}]
set_input_delay {*}$outside -max 600 $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs

# gather
set_output_delay {*}$outside -max 600 [get_ports ga_*]
set_output_delay {*}$outside -min 0 [get_ports ga_*]

# tile index and test
set test_inputs [get_ports {tile_id* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 600 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
