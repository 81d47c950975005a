# fec_slice constraints common to both modes

source /opt/signoff/sdc.tcl

# A mode file sets the period and the test inputs before it sources this file.
# Read on its own, as the flow does, the file gives the functional mode with
# the flow's hold margins. The timing views read it with timing_view set, and
# then get neither the margins nor a constant scan_en.
if {![info exists clock_period]} {
  set clock_period 8.533
}

# core_clk
create_clock -name core_clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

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
} elseif {[info exists timing_view]} {
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Left free, scan_en was timed at the functional period, which neither mode
  # does, and took 154 timing buffers (run 208).
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the slice's registers.
# The shares are derived in Slice port budgets, section How the split was chosen.
set core [at_mean_arrival core_clk]

# Bank commands, source beats and reset, west edge
set west_inputs [get_ports {sched_* src_* rst_n}]
set_input_delay {*}$core -max [expr {0.60 * $clock_period}] $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs

# Egress share and pop, east edge
set east_inputs [get_ports -filter "direction == input" out_*]
set east_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$core -max [expr {0.50 * $clock_period}] $east_inputs
set_input_delay {*}$core -min 0.0 $east_inputs
set_output_delay {*}$core -max [expr {0.50 * $clock_period}] $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# Scan and test
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max [expr {0.40 * $clock_period}] $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max [expr {0.40 * $clock_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Flow hold margins. Repair keeps HOLD_SLACK_MARGIN everywhere, for what the
# flow's timing misses against sign-off's. The memory pins and the inputs get
# 0.08 ns more, because sign-off read them closest to their hold limits once
# the flow's margin was taken away (Implementation flow, section Hold margins).
if {![info exists test_value] && ![info exists timing_view]} {
  set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set_clock_uncertainty -hold 0.13 [get_pins -of_objects $memories -filter "name == A_CLK"]
  set_input_delay {*}$core -min -0.08 $west_inputs
  set_input_delay {*}$core -min -0.08 $east_inputs
  # The scan inputs get 0.04 ns more, the 33 ps that the flow read above
  # sign-off's hold on the path from scan_in[2] (release 1.3), rounded up.
  set_input_delay {*}$core -min -0.04 [get_ports {scan_in[*]}]
}
