# Registers kept at size during placement repair

# Resizing a flip-flop or clock gate changes the load on its ideal clock net,
# and the resizer then estimates that net of thousands of pins again after
# every repair, which took over an hour here. Bar every other size of them
# until the clock tree is built, so that only their nets are buffered.
set ::resize_held [get_lib_cells -quiet {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__edf*
    */sky130_fd_sc_hd__sedf* */sky130_fd_sc_hd__dl* */sky130_fd_sc_hd__sdlclkp*}]
set_dont_use $::resize_held
puts "resize: [llength $::resize_held] register and clock gate cells held at their size"
