# sanaga_fec constraints common to both modes

source /opt/signoff/sdc.tcl

# A mode file sets the periods and the test inputs before it sources this file.
# Read on its own, as the flow does, the file gives the functional clocks with
# test_mode and scan_en at 0 and the flow's hold margins. The hand-off views
# are written from the mode files.
if {![info exists core_period]} {
  set core_period 8.533
}
if {![info exists apb_period]} {
  set apb_period 20.0
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# The two clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or carries data that is held until a synchronized request has
# landed, so a bound of one core period on the data paths keeps the held data
# ahead of its request. No crossing is sampled without a synchronizer, so hold
# is not checked across it.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
if {[info exists test_value]} {
  # Functional mode holds both at 0, shift mode at 1.
  set_case_analysis $test_value [get_ports test_mode]
  set_case_analysis $test_value [get_ports scan_en]
} else {
  # Left free, scan_en was timed at the functional period, which neither mode
  # does, and the routed repair stalled on the slices' scan_en pins.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Sign-off takes 1.12 times the extracted capacitance at the slow corner, and
# repair prices the nominal one, so in the flow every net is kept below the
# cells' 300 fF by that factor.
if {![info exists test_value]} {
  set_max_capacitance 0.26 [current_design]
}

# Port budgets count from the mean clock arrival at the port registers. In the
# functional mode the stream ports have the budgets of their link partners, and
# every other port 40% of its clock's period.
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]
if {[info exists test_value] && $test_value == 1} {
  set ingress_budget [expr {0.40 * $core_period}]
  set egress_budget [expr {0.40 * $core_period}]
} else {
  set ingress_budget 3.84
  set egress_budget 5.55
}

# Packet-engine ingress, west edge
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max $ingress_budget $ingress_inputs
set_input_delay {*}$core -min 0.0 $ingress_inputs
set_output_delay {*}$core -max $ingress_budget [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# Framer egress, east edge
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core -max $egress_budget $egress_outputs
set_output_delay {*}$core -min 0.0 $egress_outputs
set_input_delay {*}$core -max $egress_budget [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]

# APB, south edge
set apb_inputs [get_ports {s_apb_paddr[*] s_apb_psel s_apb_penable s_apb_pwrite s_apb_pwdata[*] s_apb_pstrb[*] s_apb_pprot[*]}]
set apb_outputs [get_ports {s_apb_prdata[*] s_apb_pready s_apb_pslverr}]
set_input_delay {*}$apb -max [expr {0.40 * $apb_period}] $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max [expr {0.40 * $apb_period}] $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Resets, south edge
if {[info exists test_value] && $test_value == 1} {
  # In shift mode the tester holds both resets released (interface
  # specification, section Test): an asserted reset would clear the chains it
  # shifts. The delays state the ports' budgets; the case analysis makes the
  # resets constant, as scan_en and test_mode are.
  set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports rst_n]
  set_input_delay {*}$core -min 0.0 [get_ports rst_n]
  set_input_delay {*}$apb -max [expr {0.40 * $apb_period}] [get_ports presetn]
  set_input_delay {*}$apb -min 0.0 [get_ports presetn]
  set_case_analysis 1 [get_ports {rst_n presetn}]
} else {
  # Otherwise both resets are asynchronous. They reach the reset synchronizers
  # and the core's copy of presetn, so they keep a bound and no hold check.
  set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

# Scan and test, south edge. Chains 0 to 21 run on core_clk and chain 22 on
# apb_clk. scan_en and test_mode reach both domains.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max [expr {0.40 * $apb_period}] [get_ports {scan_in[22]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[22]}]
set_output_delay {*}$apb -max [expr {0.40 * $apb_period}] [get_ports {scan_out[22]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[22]}]
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
if {[info exists test_value]} {
  # Both inputs are constant in either mode, so a second delay on apb_clk only
  # states the budget. In the flow they count from core_clk alone
  # and their paths into the apb domain fall under the crossing bound.
  set_input_delay {*}$apb -max [expr {0.40 * $apb_period}] $test_inputs -add_delay
  set_input_delay {*}$apb -min 0.0 $test_inputs -add_delay
}

# Flow hold margins. Repair keeps HOLD_SLACK_MARGIN everywhere, for what the
# flow's timing misses against sign-off's. The memory pins and the stream and
# APB inputs get 0.08 ns more, because sign-off read them closest to their hold
# limits once the flow's margin was taken away (Implementation flow, section
# Hold margins). The stream outputs and the scan data pins get no more.
if {![info exists test_value]} {
  set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set_clock_uncertainty -hold 0.13 [get_pins -of_objects $memories -filter "name == A_CLK"]
  set_input_delay {*}$core -min -0.08 $ingress_inputs
  set_input_delay {*}$core -min -0.08 [get_ports m_axis_tready]
  set_input_delay {*}$apb -min -0.08 $apb_inputs
}
