# Deliberate test fault: move one port of a placed level to the north edge

# Take the tile's box_valid unless FAULT_PIN names another port
set name box_valid
if {[info exists env(FAULT_PIN)]} {
    set name $env(FAULT_PIN)
}

read_db $env(FAULT_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm $name]
if {$bterm eq "NULL"} {
    puts "fault: no port $name"
    exit 1
}
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box dx]
    set height [$box dy]
    odb::dbBox_destroy $box
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
}
puts "fault: $name moved to the north edge"
write_db $env(FAULT_OUTPUT)
