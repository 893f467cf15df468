# Deliberate test fault: move one port of a placed tile to the north edge

read_db $env(FAULT_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm "box_valid"]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box dx]
    set height [$box dy]
    odb::dbBox_destroy $box
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
}
puts "fault: box_valid moved to the north edge"
write_db $env(FAULT_OUTPUT)
