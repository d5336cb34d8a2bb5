# Clock root buffers

source [file join [file dirname [info script]] padding.tcl]

# Put a strong buffer beside each clock pin. The tree starts in the middle of
# the core, and the port's own driver would otherwise drive the whole wire
# from the pin to the first tree buffer, with a transition far above the
# clock limit.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach port {clk_core clk_demod hclk} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        error "clock roots: $port has no placed pin"
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$root_master getHeight])}]

    # Move every load of the port to the buffer's output. The buffer is named
    # apart from its net: a netlist cannot hold a cell and a wire of one name
    # (run r26).
    set buffer [odb::dbInst_create $block $root_master ${port}_root_buffer]
    set root_net [odb::dbNet_create $block ${port}_root]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $root_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock roots: ${port}_root_buffer at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# strong clock gates among their registers (clock_gates.tcl)
source [file join [file dirname [info script]] clock_gates.tcl]
gates_to_registers 16

global_connect
detailed_placement
