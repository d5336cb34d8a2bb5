# Constraints common to every mode

# port drive and load; the hand-off timing views are written without the
# driving cell, which would otherwise count into every arc of the view
if {![info exists ::env(VIEW_CORNER)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# long-life grade: derates and transition limits
if {[info exists ::env(GRADE_DIR)]} {
    source [file join $::env(GRADE_DIR) grade.sdc]
} else {
    source build/flow/grade/grade.sdc
}

# The kit's SRAM view limits the address and mask pins to 0.04 ns, which no
# cell meets at ss. Its setup table is flat at 0.103 ns over that range, so the
# flow reads a copy without the limit. OpenSTA takes a transition limit only on
# the design, ports and clocks, so those pins are held to the grade's 0.75 ns
# signal limit, set on the design here.
set_max_transition 0.75 [current_design]

# crossings
# Samples and stamp words cross through the FIFO, whose Gray pointers each pass
# a two-stage synchronizer, so the wire is bounded to one core period and hold is not checked.
set_max_delay 12.52 -ignore_clock_latency -from [get_clocks clk_demod] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_demod] -to [get_clocks clk_core]
# Arm and abort, and the FIFO read pointer, reach the demodulator through synchronizers.
set_max_delay 12.52 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_demod]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_demod]
# Register requests cross to the core through a four-phase handshake, with address and data held.
set_max_delay 12.52 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Acknowledge, read data, interrupt and the core reset status return through synchronizers.
set_max_delay 12.52 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# asynchronous inputs
# pps and the two synchronized resets enter through their own synchronizers
# (each reset also clears an in-reset synchronizer in another domain, hclk
# for rst_core_n and clk_core for rst_demod_n), so only the wire to the first
# stage is bounded, to one core period. Each
# gets a zero input delay on its synchronizer's clock so that no input is
# left without one.
set_input_delay 0.0 -clock clk_demod [get_ports {pps rst_demod_n}]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_max_delay 12.52 -ignore_clock_latency -from [get_ports {pps rst_core_n rst_demod_n}]
set_false_path -hold -from [get_ports {pps rst_core_n rst_demod_n}]

