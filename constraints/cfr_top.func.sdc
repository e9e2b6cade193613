# cfr_top functional mode

# compute and AXI4-Lite clocks
# Both come from one source with rising edges aligned, so paths between them
# are timed as synchronous and no clock groups are set.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 [get_ports axil_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks axil_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk axil_clk}]

# paths between the clocks take the larger margin
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 60 -from [get_clocks axil_clk] -to [get_clocks clk]

# propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk axil_clk}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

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

# functional mode: clock gates enabled by logic, resets synchronized
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set host [at_mean_arrival axil_clk]

# precoder stream
set precoder_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$compute -max 400 $precoder_in
set_input_delay {*}$compute -min 0 $precoder_in
set_output_delay {*}$compute -max 400 [get_ports s_axis_tready]
set_output_delay {*}$compute -min 0 [get_ports s_axis_tready]

# predistortion stream
set predistortion_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$compute -max 450 $predistortion_out
set_output_delay {*}$compute -min 0 $predistortion_out
set_input_delay {*}$compute -max 450 [get_ports m_axis_tready]
set_input_delay {*}$compute -min 0 [get_ports m_axis_tready]

# slot strobe
set_input_delay {*}$compute -max 500 [get_ports slot_strobe]
set_input_delay {*}$compute -min 0 [get_ports slot_strobe]

# AXI4-Lite
set host_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                        s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set host_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                         s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$host -max 1100 $host_in
set_input_delay {*}$host -min 0 $host_in
set_output_delay {*}$host -max 1100 $host_out
set_output_delay {*}$host -min 0 $host_out

# Bound the asynchronous resets by one period of their own clock. Each port
# reaches only the first flop of its reset synchronizer, which resolves a
# late release, so hold is not checked.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]

# test controls
set_input_delay {*}$compute -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$compute -min 0 [get_ports {scan_en test_mode}]

# compute chains 0 to 15
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                               scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$compute -max 500 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max 500 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out

# AXI4-Lite chain 16
set_input_delay {*}$host -max 1100 [get_ports {scan_in[16]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$host -max 1100 [get_ports {scan_out[16]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[16]}]

# Scan data has no function while scan_en is held at 0: every SI pin is
# unobservable and every scan_out only mirrors a register. Setup on the scan
# ports is timed in shift mode only. Hold stays checked, as on every clocked
# port.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
