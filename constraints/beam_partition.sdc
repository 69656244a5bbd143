# Beamformer partition constraints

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

# Port loads and drivers
# Each group takes the worst net of its four positions in the top's extraction, with 25% for the slow
# corner's wires and for changes between layouts of the top, rounded up to 5 fF. An input's net is
# loaded onto the port and driven by the strongest kit buffer whose transition on that load still covers
# the top's worst at the pin. The broadcasts and scan_en take a larger transition, since the next
# stronger buffer falls below the top's on their loads. test_mode keeps a sg13g2_buf_2, since a
# sg13g2_buf_4 covers the top's transition by 5% only. The views leave the drivers out, since a
# driver counts into every arc, and the top drives the clock pin from its own tree.
set_load 0.130 [get_ports {partial_out[*]}]
set_load 0.135 [get_ports {partial_pass_out[*]}]
set_load 0.020 [get_ports {broadcast_pass_out[*]}]
# scan_out takes the top's wire from the partition's pin to the top's own port buffer at the die's edge.
set_load 0.150 [get_ports {scan_out[*]}]
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X [get_ports {broadcast_in[*] broadcast_pass_in[*] rst_n scan_en}]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports test_mode]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {partial_pass_in[*] scan_in[*] clk}]
    set_load 0.135 [get_ports {broadcast_in[*]}]
    set_load 0.120 [get_ports {broadcast_pass_in[*]}]
    set_load 0.025 [get_ports {partial_pass_in[*]}]
    set_load 0.010 [get_ports rst_n]
    set_load 0.015 [get_ports scan_en]
    set_load 0.010 [get_ports test_mode]
    set_load 0.015 [get_ports {scan_in[*]}]
    set_load 0.020 [get_ports clk]
}

# SRAM read data
# The SRAM views that sign-off reads limit A_DOUT to 6.4e-14 pF, which no cell meets. The kit's datasheet
# gives 0.064 pF, where the SRAMs' delay tables end, so the read data pins are held to that.
set sram_outputs [get_pins -of_objects [get_cells -filter {ref_name =~ RM_IHPSG13_*}] -filter {direction == output}]
set_max_capacitance 0.064 $sram_outputs

# Budget origin
# Port delays count from the mean clock arrival at the partition's registers. Before the tree this is
# the clock edge itself.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port leaves 45% of the period inside the partition and 55% to the top, in every position.
set input_share 0.55
set output_share 0.55
set input_budget [expr {$input_share * $clock_period}]
set output_budget [expr {$output_share * $clock_period}]

# Broadcast inputs
set broadcast_inputs [get_ports {broadcast_in[*] broadcast_pass_in[*]}]
set_input_delay {*}$outside -max $input_budget $broadcast_inputs
set_input_delay {*}$outside -min 0.0 $broadcast_inputs

# Broadcast feedthrough output
set broadcast_outputs [get_ports {broadcast_pass_out[*]}]
set_output_delay {*}$outside -max $output_budget $broadcast_outputs
set_output_delay {*}$outside -min 0.0 $broadcast_outputs

# Partial feedthrough input
set partial_inputs [get_ports {partial_pass_in[*]}]
set_input_delay {*}$outside -max $input_budget $partial_inputs
set_input_delay {*}$outside -min 0.0 $partial_inputs

# Partial outputs
set partial_outputs [get_ports {partial_out[*] partial_pass_out[*]}]
set_output_delay {*}$outside -max $output_budget $partial_outputs
set_output_delay {*}$outside -min 0.0 $partial_outputs

# Reset
# rst_n comes from the top's reset synchronizer, so its recovery and removal are timed like data.
# In the test modes the top passes its raw reset here and bounds that path itself.
# The release of reset reaches every register of the partition, through a tree of about 2,500
# buffers in 45% of the period. In the release run at the slow corner the path from the top's
# synchronizer through the pin had 3.10 ns of flat slack, and the partition's own recovery paths 0.16 ns
# on their budget, so the top took about 1.0 ns of the 3.979 ns that 55% gives it. The top keeps 30%
# (2.170 ns in the functional mode), twice what it took.
set reset_share 0.30
set_input_delay {*}$outside -max [expr {$reset_share * $clock_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $input_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $output_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# Test controls in the flow
# Without a mode, give scan_en and test_mode the test protocol's timing instead of the functional period.
# The tester changes them at most 30% of the 20 ns test period after an active edge at the top's ports,
# so they reach this pin by the partition's input share of that period and have the rest to settle. They
# change long after every register's clock edge, so their hold check is cut. Every sign-off mode holds
# both by case analysis. The timing views keep the plain arcs, which the top bounds in its own flow.
if {![info exists mode] && !([info exists timing_view] && $timing_view)} {
    set test_period 20.0
    set test_control_delay [expr {$input_share * $test_period}]
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -max $test_control_delay $test_controls
    set_max_delay -ignore_clock_latency $test_period -from $test_controls
    set_false_path -hold -from $test_controls
}
