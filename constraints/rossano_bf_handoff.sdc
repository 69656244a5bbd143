# Rossano-BF hand-off constraints

# Corner
# The hand-off copy of this file begins with clock_io_arrival, the measured clock arrival at each corner.
# Set corner to slow, typ or fast before reading it. The slow corner is the default.
if {![info exists clock_io_arrival]} {
    error "rossano_bf_handoff.sdc: clock_io_arrival is not set; read the hand-off copy of this file"
}
if {![info exists corner]} {
    set corner slow
}
set io_arrival [dict get $clock_io_arrival [string tolower $corner]]

# Mode
# Set mode to func, shift or capture before reading this file. Without a mode the file gives the flow's
# reading, at the functional period with scan_en and test_mode free, from which the timing views are written.
if {[info exists mode]} {
    set clock_period [dict get {func 7.2338 shift 20.0 capture 20.0} $mode]
    # Select the mode
    set_case_analysis [dict get {func 0 shift 1 capture 0} $mode] [get_ports scan_en]
    set_case_analysis [dict get {func 0 shift 1 capture 1} $mode] [get_ports test_mode]
} elseif {![info exists clock_period]} {
    set clock_period 7.2338
}

# Clock clk
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# Clock clk_io
# The microphone front end, the audio DSP and the register port's controller must be clocked at the mean
# arrival of clk at the strip's registers, and clk_io stands for their clock. Its source latency is that
# arrival. The early and late values carry the derates below, which a latency does not take.
create_clock -name clk_io -period $clock_period
set_clock_uncertainty -setup 0.22 [get_clocks clk_io]
set_clock_uncertainty -hold 0.05 [get_clocks clk_io]
set_clock_latency -source -early [dict get $io_arrival early] [get_clocks clk_io]
set_clock_latency -source -late [dict get $io_arrival late] [get_clocks clk_io]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
# Set timing_view to 1 before reading this file to write the timing views, which would otherwise count
# the clock port's driver into every arc.
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# SRAM read data
# The SRAM views limit A_DOUT of the 256x48 to 6.4e-14 pF, which no cell meets. The kit's datasheet gives
# 0.064 pF, where the SRAMs' delay tables end, so the read data pins are held to that.
set sram_outputs [get_pins -of_objects [get_cells -filter {ref_name =~ RM_IHPSG13_*}] -filter {direction == output}]
set_max_capacitance 0.064 $sram_outputs

# Ports without a budget of their own get 30% of the period, which binds every port in the test modes
set default_share 0.30

# PDM capture bus
set pdm_inputs [get_ports {pdm_data[*] pdm_strobe}]
set pdm_budget [expr {max(2.9, $default_share * $clock_period)}]
set_input_delay -clock clk_io -max $pdm_budget $pdm_inputs
set_input_delay -clock clk_io -min 0.0 $pdm_inputs

# Lobe output to the audio DSP
set lobe_inputs [get_ports lobe_ready]
set lobe_outputs [get_ports {lobe_valid lobe_data[*] lobe_tag[*]}]
set lobe_budget [expr {max(3.3, $default_share * $clock_period)}]
set_input_delay -clock clk_io -max $lobe_budget $lobe_inputs
set_input_delay -clock clk_io -min 0.0 $lobe_inputs
set_output_delay -clock clk_io -max $lobe_budget $lobe_outputs
set_output_delay -clock clk_io -min 0.0 $lobe_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_budget [expr {max(3.6, $default_share * $clock_period)}]
set_input_delay -clock clk_io -max $register_budget $register_inputs
set_input_delay -clock clk_io -min 0.0 $register_inputs
set_output_delay -clock clk_io -max $register_budget $register_outputs
set_output_delay -clock clk_io -min 0.0 $register_outputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set test_budget [expr {$default_share * $clock_period}]
set_input_delay -clock clk_io -max $test_budget $test_inputs
set_input_delay -clock clk_io -min 0.0 $test_inputs
set_output_delay -clock clk_io -max $test_budget $test_outputs
set_output_delay -clock clk_io -min 0.0 $test_outputs

# Test controls without a mode
# Give scan_en and test_mode the test protocol's timing: a change at most 30% of the 20 ns test period
# after an active edge, settled by the next one, and no hold check. Every mode holds both by case analysis.
if {![info exists mode]} {
    set test_period 20.0
    set test_control_delay [expr {$default_share * $test_period}]
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay -clock clk_io -max $test_control_delay $test_controls
    set_max_delay -ignore_clock_latency $test_period -from $test_controls
    set_false_path -hold -from $test_controls
}

# Asynchronous reset
# Bound rst_n to the test modes' 20 ns period on its way to every register that it clears, and drop its
# removal check. In the functional mode it reaches only reset_sync's clear pins, whose release is
# synchronized. In the test modes it passes the bypass to every register, and the tester releases it
# while the clock is stopped.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
