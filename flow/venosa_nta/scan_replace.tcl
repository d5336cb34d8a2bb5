# Scan flip-flops

# Swap every flip-flop for its scan twin before placement, so that placed
# timing carries the scan multiplexer. The chains are stitched after global
# placement by scan_stitch.tcl.
scan_replace

set scan_flops 0
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
puts "scan: $scan_flops scan flip-flops"
