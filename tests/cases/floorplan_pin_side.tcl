# The output pt_out[3] moved to the west edge, which the floorplan check must refuse
# expect: port pt_out[3] is on side W, not E
set block [ord::get_db_block]
set port [$block findBTerm "pt_out\[3\]"]
foreach pin [$port getBPins] {
    set shape [lindex [$pin getBoxes] 0]
    set layer [$shape getTechLayer]
    set depth [expr {[$shape xMax] - [$shape xMin]}]
    set bottom [$shape yMin]
    set top [$shape yMax]
    odb::dbBPin_destroy $pin
}
set left [[$block getDieArea] xMin]
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $left $bottom [expr {$left + $depth}] $top
$pin setPlacementStatus FIRM
