# Pin placement by side

source [file join [file dirname [info script]] outline.tcl]

set outline [venosa_outline]
set columns [dict get $outline columns]
set rows [dict get $outline rows]
lassign [dict get $outline die] die_left die_bottom die_right die_top

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return $names
}

proc span {range} {
    lassign $range low high
    return [format "%.0f-%.0f" $low $high]
}

# north: AHB-Lite and interrupt over the west-centre column, where the slave stands
set bus_ports [port_names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp irq}]
set_io_pin_constraint -pin_names $bus_ports -region top:[span [dict get $columns west_centre]]

# north: core clock and reset over the centre macro column, between the two core columns
set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n}] -region top:[span [dict get $columns centre_macros]]

# north: pps over the west strip, beside its synchronizer in the front end
set_io_pin_constraint -pin_names [port_names {pps}] -region top:[span [dict get $columns west_strip]]

# west: pass-through inputs level with the south channel, which carries the bus east.
# Pins beside the south row's macros sent their nets over those macros.
set pass_band [list $die_bottom [lindex [dict get $rows south] 1]]
set_io_pin_constraint -pin_names [port_names {pt_in[*]}] -region left:[span $pass_band]

# west: sample port, demodulator clock and reset above them
set sample_band [list [lindex [dict get $rows middle_south] 0] [lindex [dict get $rows north_middle] 1]]
set_io_pin_constraint -pin_names [port_names {clk_demod rst_demod_n smp_i[*] smp_q[*] smp_valid smp_start}] \
    -region left:[span $sample_band]

# east: pass-through outputs level with the south channel
set_io_pin_constraint -pin_names [port_names {pt_out[*]}] -region right:[span $pass_band]

# south: test and scan ports
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in[*] scan_out[*]}] -region bottom:*

# Place the pins now, before any cell, so that the flow's pin step and its
# extra placement pass are skipped.
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks
puts "pins: [llength [get_ports *]] ports placed by side"
