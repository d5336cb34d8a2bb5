# Post clock tree hook

# Give the trunk of each clock, its root net and the nets of the first
# buffers below it, the grade's double-width rule on met3 and met4.
source [file join $::env(GRADE_DIR) clock_trunk_ndr.tcl]
foreach clock {clk_core clk_demod hclk} {
    set root [get_nets -of_objects [get_ports $clock]]
    assign_ndr -ndr clock_trunk -net [get_full_name $root]
    foreach load [get_pins -of_objects $root -filter "direction == input"] {
        set buffer [get_cells -of_objects $load]
        foreach output [get_pins -of_objects $buffer -filter "direction == output"] {
            assign_ndr -ndr clock_trunk -net [get_full_name [get_nets -of_objects $output]]
        }
    }
}

# Read the SDC again now that the tree is built, so that the port budgets
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

# repair timing against the re-read constraints
estimate_parasitics -placement
repair_timing_helper
detailed_placement
