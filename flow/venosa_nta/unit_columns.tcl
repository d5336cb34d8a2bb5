# Units back into their columns

# The global placer starts each unit in its logic column but may move part of
# it across a macro column: the peak search and the sequencer spread over both
# centre columns, and global routing overflowed over the centre macros (runs
# u30 and m4: 26,926 and 15,382). Placement regions cannot hold them, since the
# placer counts every fixed instance against each region (runs r5, r6, v25).
# Move every cell of a centre column's unit that stands outside its column to
# a point across the column at its own height, and let legalization spread
# them. Within 80 um of the near edge they made a band that overflowed global
# routing (runs v25, v27, v30). The strips' units are left where the placer
# put them: returning them packed the pass-through's second stage into the east
# strip and the south channel's east end, and the first global route overflowed
# by 7,118 (run m8; probes a5 to a7: 6,918 with both strips, 5,647 with the
# second stage alone, 198 with the west strip alone, 0 without, run a3).
source [file join [file dirname [info script]] columns.tcl]

global block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [floorplan_setting FLOORPLAN_HALO]
set spans {}
foreach column {west_centre east_centre} {
    lassign [lindex [dict get [venosa_outline] regions $column] 0] left bottom right top
    dict set spans $column [list [expr {round(($left + $halo + 2) * $dbu)}] [expr {round(($right - $halo - 2) * $dbu)}]]
}

expr {srand(7)}
set returned [dict create]
foreach instance [$block getInsts] {
    set column [column_of [$instance getName]]
    if {![dict exists $spans $column] || [$instance isFixed]} {
        continue
    }
    lassign [dict get $spans $column] left right
    lassign [$instance getLocation] x y
    set width [[$instance getMaster] getWidth]
    if {$x >= $left && $x + $width <= $right} {
        continue
    }
    set x [expr {$left + round(($right - $left - $width) * rand())}]
    $instance setLocation $x $y
    dict incr returned $column
}
dict for {column count} $returned {
    puts "unit columns: $count cells of $column returned to their column"
}
if {![dict size $returned]} {
    puts "unit columns: every unit stands in its column"
}
