# Layout database or DEF read back by the layout tool

set input $env(READBACK_VIEW)

# A DEF needs the kit's technology and cells, and the macros' abstracts
puts "readback: section kit"
if {[file extension $input] eq ".def"} {
    foreach lef [split [string trim $env(READBACK_KIT_LEF)]] {
        read_lef $lef
    }
}

puts "readback: section view $input"
if {[file extension $input] eq ".def"} {
    read_def $input
} else {
    read_db $input
}

# List what an integrator would check first
puts "readback: section report"
set block [ord::get_db_block]
set die [$block getDieArea]
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        incr placed
    }
}
puts "readback: block [$block getName]"
puts "readback: die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts "readback: instances [llength [$block getInsts]] placed $placed"
puts "readback: nets [llength [$block getNets]] ports [llength [$block getBTerms]]"
puts "readback: done"
