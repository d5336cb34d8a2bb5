# Hand-off views

# Writes one corner's timing view in a session of its own (VIEW_CORNER slow,
# typical or fast, sign-off's ss, tt and ff), since with several corners
# loaded the fast view takes the slow clock-to-output times. The slow
# session also writes the abstract, the netlist and the SDC. FLOW_RESULTS
# names the run's results folder and VIEW_DIR the output folder.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set results $::env(FLOW_RESULTS)
file mkdir $views

# read the routed block at one corner
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib typical sky130_fd_sc_hd__tt_025C_1v80.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
read_liberty $kit_lib/$corner_lib
read_liberty [file join $::env(PROJECT_ROOT) build flow grade sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
read_db [file join $results 6_final.odb]
set ::SIGNOFF_ROLE $corner
# common.sdc leaves out the ports' driving cell while VIEW_CORNER is set.
set ::clock_tree_built 1
read_sdc [file join $::env(PROJECT_ROOT) constraints func.sdc]
set_propagated_clock [all_clocks]
read_spef [file join $results 6_final.spef]

# timing view of this corner
puts "views: timing model at $corner"
write_timing_model -library_name venosa_nta_$corner [file join $views venosa_nta_$corner.lib]

# abstract, netlist and constraints, once
if {$corner eq "slow"} {
    puts "views: abstract, netlist and constraints"
    write_abstract_lef -bloat_occupied_layers [file join $views venosa_nta.lef]
    write_verilog [file join $views venosa_nta.v]
    write_verilog -include_pwr_gnd [file join $views venosa_nta.pg.v]
    write_sdc -no_timestamp [file join $views venosa_nta.sdc]
    file copy -force [file join $results 6_final.spef] [file join $views venosa_nta.spef]
    file copy -force [file join $results 6_final.gds] [file join $views venosa_nta.gds]
}
puts "views: $corner done"
