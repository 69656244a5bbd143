# Rossano-BF top constraints

# Clock clk
if {![info exists clock_period]} {
    set clock_period 7.2338
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Keep the tree's latencies when read again after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SRAM read data
# The SRAM views that sign-off reads limit A_DOUT of the 256x48 to 6.4e-14 pF, which no cell meets. The kit's
# datasheet gives 0.064 pF, where the SRAMs' delay tables end, so the read data pins are held to that.
set sram_outputs [get_pins -of_objects [get_cells -filter {ref_name =~ RM_IHPSG13_*}] -filter {direction == output}]
set_max_capacitance 0.064 $sram_outputs

# Budget origin
# Port delays count from the mean clock arrival at the strip's registers. Before the tree this is the
# clock edge itself.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ports without a budget of their own get 30% of the period. In the test modes this share of the
# 20 ns period is larger than the functional budgets, so it binds every port there.
set default_share 0.30

# PDM capture bus
set pdm_inputs [get_ports {pdm_data[*] pdm_strobe}]
set pdm_budget [expr {max(2.9, $default_share * $clock_period)}]
set_input_delay {*}$outside -max $pdm_budget $pdm_inputs
set_input_delay {*}$outside -min 0.0 $pdm_inputs

# Lobe output to the audio DSP
set lobe_inputs [get_ports lobe_ready]
set lobe_outputs [get_ports {lobe_valid lobe_data[*] lobe_tag[*]}]
set lobe_budget [expr {max(3.3, $default_share * $clock_period)}]
set_input_delay {*}$outside -max $lobe_budget $lobe_inputs
set_input_delay {*}$outside -min 0.0 $lobe_inputs
set_output_delay {*}$outside -max $lobe_budget $lobe_outputs
set_output_delay {*}$outside -min 0.0 $lobe_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_budget [expr {max(3.6, $default_share * $clock_period)}]
set_input_delay {*}$outside -max $register_budget $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max $register_budget $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set test_budget [expr {$default_share * $clock_period}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# Test controls in the flow
# Without a mode, give scan_en and test_mode the test protocol's timing instead of the functional period.
# The tester changes them at most 30% of the 20 ns test period after an active edge, and they have the
# rest of that period to settle, through the partitions' pins too. They change long after every
# register's clock edge, so their hold check is cut. Every sign-off mode holds both by case analysis.
if {![info exists mode]} {
    set test_period 20.0
    set test_control_delay [expr {$default_share * $test_period}]
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -max $test_control_delay $test_controls
    set_max_delay -ignore_clock_latency $test_period -from $test_controls
    set_false_path -hold -from $test_controls
}

# Asynchronous reset
# Bound rst_n to the test modes' 20 ns period on its way to every register that it clears, and drop its
# removal check. It asserts at any time. In functional mode it reaches only reset_sync's clear pins, and
# its release comes two edges later from the synchronizer. In the test modes it passes the bypass to
# every register, and the tester releases it while the clock is stopped.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
