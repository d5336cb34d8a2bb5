# Outline and macro grid

# The outline is built from the bottom up: three macro columns and four logic
# columns across, three macro rows and four channels up. Every size comes from
# the FLOORPLAN_* settings in config.mk.

set ::outline_dir [file dirname [file normalize [info script]]]
set ::sram_width 683.1
set ::sram_height 416.54

# Take a setting from the environment, as the flow passes it, or else from
# config.mk beside this file.
proc floorplan_setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    set channel [open [file join $::outline_dir config.mk] r]
    set text [read $channel]
    close $channel
    if {![regexp -line "^export $name \\??= (.*)\$" $text -> value]} {
        error "outline: $name is not set"
    }
    return [string trim $value]
}

# Snap a macro so that its top edge lies 1.27 um above a multiple of 6.9 um,
# the global router's cell size from the die's origin. The SRAM's pins are
# 1.06 um deep at its top and bottom edges, so both rows of pins then lie
# whole in one routing cell, 0.21 um clear of its edges (the bottom edge is
# 5.63 um above a multiple). With 0.8 um (runs r19 to r24) the top pins
# reached 0.26 um into the cell below, inside the macro, where no track
# is free, and each such pin counted as overflow.
proc snap_macro_y {y} {
    set top [expr {$y + $::sram_height}]
    set steps [expr {round(($top - 1.27) / 6.9)}]
    return [format %.3f [expr {$steps * 6.9 + 1.27 - $::sram_height}]]
}

proc snap_site_x {x} {
    return [format %.3f [expr {round($x / 0.46) * 0.46}]]
}

# Return a dict with the die, the core, the logic columns, the channels and
# the lower-left corner of each macro.
proc venosa_outline {} {
    set margin [floorplan_setting FLOORPLAN_MARGIN]
    set strip [floorplan_setting FLOORPLAN_STRIP]
    set west_centre [floorplan_setting FLOORPLAN_WEST_CENTRE]
    set east_centre [floorplan_setting FLOORPLAN_EAST_CENTRE]
    lassign [floorplan_setting FLOORPLAN_CHANNELS] north north_middle middle_south south

    # columns, west to east
    set x $margin
    set columns {}
    foreach {name width} [list west_strip $strip west_macros $::sram_width \
            west_centre $west_centre centre_macros $::sram_width \
            east_centre $east_centre east_macros $::sram_width east_strip $strip] {
        dict set columns $name [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }
    set core_right $x

    # rows and channels, south to north
    set y $margin
    set rows {}
    foreach {name height} [list south $south south_row $::sram_height \
            middle_south $middle_south middle_row $::sram_height \
            north_middle $north_middle north_row $::sram_height north $north] {
        dict set rows $name [list $y [expr {$y + $height}]]
        set y [expr {$y + $height}]
    }
    set core_top $y

    # macros by instance, with their orientation
    set placement {
        residual_mem0 west_macros north_row R180
        ref_mem0 centre_macros north_row MX
        ref_mem1 east_macros north_row MX
        residual_mem1 west_macros middle_row R180
        fft_bank0 centre_macros middle_row MY
        fft_bank1 east_macros middle_row R0
        residual_mem2 west_macros south_row R180
        fft_bank2 centre_macros south_row MY
        fft_bank3 east_macros south_row R0
    }
    set macros {}
    foreach {instance column row orientation} $placement {
        set x [snap_site_x [lindex [dict get $columns $column] 0]]
        set y [snap_macro_y [lindex [dict get $rows $row] 0]]
        dict set macros $instance [list $x $y $orientation]
    }

    set die [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]]
    set core [list $margin $margin $core_right $core_top]
    return [dict create die $die core $core columns $columns rows $rows macros $macros \
        halo [floorplan_setting FLOORPLAN_HALO]]
}

# Print the die or core box for the flow's DIE_AREA and CORE_AREA.
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    set outline [venosa_outline]
    puts [join [lmap value [dict get $outline [lindex $argv 0]] {format %.2f $value}]]
}
