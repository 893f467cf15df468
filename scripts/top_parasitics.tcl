# Parasitics of the top for flat timing

source flow/open.tcl

set block [ord::get_db_block]
set output $env(CHECK_OUTPUT)

# Extract the routes once the top is routed, else estimate from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner $corners {
        write_spef ${output}_$corner.spef
    }
    set origin "extracted from the routes of $env(FLOW_INPUT)"
} else {
    estimate_parasitics -placement -spef_file $output.spef
    set origin "estimated from the placement of $env(FLOW_INPUT), since the top is not routed"
}

# Name the source, which the timing report repeats
set note [open $output.source w]
puts $note $origin
close $note
puts "parasitics: $origin"
