# Abstract view read back by the layout tool

set cell $env(READBACK_CELL)

# Read the kit's technology and cells
puts "readback: section kit"
foreach lef [split [string trim $env(READBACK_KIT_LEF)]] {
    read_lef $lef
}

puts "readback: section view $env(READBACK_VIEW)"
read_lef $env(READBACK_VIEW)

# List the macro's outline, pins and obstructions in database units
puts "readback: section report"
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    error "readback: no macro $cell"
}
puts "readback: dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
puts "readback: macro [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    puts "readback: pin $name [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts "readback: shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    puts "readback: obstruction [$layer getName] [$layer getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts "readback: done"
