# Output port buffers at their pins

# The buffer that drives a port's net alone, or NULL.
proc port_buffer {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            return NULL
        }
    }
    if {[llength $drivers] != 1} {
        return NULL
    }
    set instance [lindex $drivers 0]
    set master [$instance getMaster]
    set signals [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
    }]
    if {[lsort $signals] ne {A X}} {
        return NULL
    }
    return $instance
}

# Move each output port's buffer that stands more than reach um from its pin
# to the pin, inside the core; legalization then puts it in the nearest free
# row, and the resizer buffers the long net from its driver. The placer had
# left the buffers of the pass-through's outputs with the second stage's
# flip-flops, up to 1,929 um from their pins, and 43 pt_out ports missed the
# transition limit at ss (run m7). Moving the flip-flops themselves to the
# east strip overflowed global routing by 7,118 (run m8). The AHB-Lite
# output buffers stand within 185 um of their pins and met the limit; moved
# onto the north edge's pins as well, they overflowed global routing there
# (run a8), so the reach is 200 um.
proc buffers_to_pins {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set moved 0
    set before 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || ![llength [$bterm getBPins]]} {
            continue
        }
        set buffer [port_buffer $net]
        if {$buffer eq "NULL" || [$buffer isFixed]} {
            continue
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set box [$buffer getBBox]
        set length [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$length <= $reach * $dbu} {
            continue
        }
        set master [$buffer getMaster]
        $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
            [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        incr moved
        incr before $length
    }
    puts [format "port buffers: %d output port buffers moved to their pins, %.0f um on average" $moved \
        [expr {$moved ? $before / double($moved) / $dbu : 0}]]
    return $moved
}
