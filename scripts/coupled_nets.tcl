# Most coupled nets of the top

source flow/open.tcl

set count 20
set failures 0

proc fail {text} {
    incr ::failures
    puts "coupling: FAIL $text"
}

set spef $env(CHECK_SPEF)
if {![file isfile $spef]} {
    fail "missing input $spef"
    puts "COUPLING FAIL"
    exit 1
}

# Read the couplings by pairs of nets as the extraction wrote them
read_spef -keep_capacitive_coupling $spef
with_output_to_variable text { report_net_couplings }
if {![regexp {Wires have ([0-9]+\.[0-9]+) fF, coupled ([0-9]+\.[0-9]+), unnamed ([0-9]+\.[0-9]+)} $text -> wire coupled unnamed]} {
    fail "the coupling sums do not parse"
    puts "COUPLING FAIL"
    exit 1
}
set top_coupled [expr {$coupled + $unnamed}]
puts [format "coupling: top wires %.0f fF, coupled %.0f fF (%.1f%%), from %s" $wire $top_coupled [expr {100.0 * $top_coupled / max($wire, 1e-9)}] $spef]
if {$top_coupled <= 0} {
    fail "the parasitics hold no couplings, so the extraction grounded them"
}

# Each net's wire and coupled capacitance, and its neighbours
with_output_to_variable text { report_net_couplings [get_nets *] }
set nets {}
set net ""
set unknown 0
foreach line [split $text \n] {
    if {[regexp {^Net (\S+): 0\.0000 fF, couplings not known$} $line]} {
        set net ""
        incr unknown
    } elseif {[regexp {^Net (\S+): ([0-9]+\.[0-9]+) fF, coupled ([0-9]+\.[0-9]+), unnamed ([0-9]+\.[0-9]+)$} $line -> net wire_cap coupled_cap unnamed_cap]} {
        dict set nets $net [list $wire_cap [expr {$coupled_cap + $unnamed_cap}] {}]
    } elseif {[regexp {^  (\S+) ([0-9]+\.[0-9]+)$} $line -> neighbour cap] && $net ne ""} {
        set entry [dict get $nets $net]
        dict set nets $net [lreplace $entry 2 2 [concat [lindex $entry 2] [list [list $neighbour $cap]]]]
    } elseif {[string trim $line] ne "" && ![regexp {^\d+ of \d+ nets have their couplings listed} $line]} {
        fail "unparsed line of the coupling report: $line"
    }
}
puts "coupling: [dict size $nets] nets listed, $unknown without parasitics"
if {![dict size $nets]} {
    fail "no net in the coupling report"
}

# The nets with the most coupling
set ranked [lsort -real -decreasing -stride 2 -index {1 1} $nets]
set worst [dict keys [lrange $ranked 0 [expr {2 * $count - 1}]]]

# Routed length by layer, from the router's own file
set lengths_file $env(CHECK_OUTPUT).lengths
report_wire_length -net $worst -detailed_route -verbose -file $lengths_file
set handle [open $lengths_file]
set header [gets $handle]
set columns [regexp -all -inline {\S+} $header]
set layers [lmap column $columns { expr {[regexp {^(M\d)_wl$} $column -> layer] ? $layer : [continue]} }]
if {[lrange $columns 0 2] ne {tool net total_wl} || [llength $layers] < 7} {
    fail "wire length file header does not parse: $header"
}
set routes {}
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != [llength $columns]} {
        fail "unparsed line of the wire length file: $line"
        continue
    }
    set by_layer {}
    foreach column $columns word $words {
        if {[regexp {^(M\d)_wl$} $column -> layer]} {
            dict set by_layer $layer $word
        }
    }
    dict set routes [lindex $words 1] [list [lindex $words 2] $by_layer]
}
close $handle

# Total capacitance of a net with its pins, the larger of its range
proc total_capacitance {name} {
    with_output_to_variable text { report_net -digits 4 [get_nets $name] }
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        return {}
    }
    return [expr {$high eq "" ? $low : $high}]
}

# First register, macro or port that drives a net, through buffers and inverters
proc source_of {name} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {![llength $driver]} {
            set port [get_ports -quiet -of_objects [get_nets $name]]
            return [expr {[llength $port] ? [get_full_name [lindex $port 0]] : "undriven"}]
        }
        set cell [get_property $driver instance]
        if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            return [get_full_name $driver]
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set name [get_full_name [get_nets -of_objects [lindex $input 0]]]
    }
    return [get_full_name $driver]
}

# One line a net: rank, name, length, layers, capacitance and share
set table [open $env(CHECK_OUTPUT) w]
puts $table "# rank net length_um main_layer upper_layers_um coupled_fF total_fF share source neighbours"
puts "coupling: rank  net           length  layer  M6+M7   coupled   total  share  source"
set sum_coupled 0.0
set sum_total 0.0
set rank 0
foreach name $worst {
    incr rank
    lassign [dict get $nets $name] wire_cap coupled_cap neighbours
    if {![dict exists $routes $name]} {
        fail "no routed length of $name"
        continue
    }
    lassign [dict get $routes $name] length by_layer
    set main [lindex [lsort -real -decreasing -stride 2 -index 1 $by_layer] 0]
    set upper [expr {[dict get $by_layer M6] + [dict get $by_layer M7]}]
    set total [total_capacitance $name]
    if {$total eq "" || $total <= 0} {
        fail "no total capacitance of $name"
        continue
    }
    set share [expr {$coupled_cap / $total}]
    set sum_coupled [expr {$sum_coupled + $coupled_cap}]
    set sum_total [expr {$sum_total + $total}]
    set source [source_of $name]
    set nearest [lrange [lsort -real -decreasing -index 1 $neighbours] 0 2]
    puts $table [format "%d %s %.1f %s %.1f %.2f %.2f %.3f %s %s" $rank $name $length $main $upper $coupled_cap $total $share $source \
        [join [lmap pair $nearest { format %s:%.2f {*}$pair }] ,]]
    puts [format "coupling: %4d  %-12s %6.1f  %-5s %6.1f  %6.2f  %6.2f  %4.1f%%  %s" $rank $name $length $main $upper $coupled_cap $total [expr {100 * $share}] $source]
}
close $table
if {$sum_total > 0} {
    puts [format "coupling: the %d most coupled nets carry %.1f of %.1f fF coupled (%.1f%%)" $rank $sum_coupled $sum_total [expr {100 * $sum_coupled / $sum_total}]]
}
puts "coupling: table in $env(CHECK_OUTPUT)"

# Leave no table behind a failure, so the timing bound cannot read one
if {$failures} {
    file delete $env(CHECK_OUTPUT)
    puts "COUPLING FAIL"
    exit 1
}
puts "COUPLING PASS"
