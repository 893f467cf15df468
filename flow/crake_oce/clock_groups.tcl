# Clock arrival by sink group

# Clock tree delay inside the tile at one corner, as its timing view gives it:
# {min {SLEWS DELAYS} max {SLEWS DELAYS}} for a rising clock
proc tile_internal_latency {corner} {
    set tag [string toupper $corner]
    set file ""
    foreach view [split [string trim $::env(FLOW_VIEWS_$tag)]] {
        if {[string match *crake_tile_* [file tail $view]]} {
            set file $view
        }
    }
    if {$file eq ""} {
        error "clock groups: no tile timing view at $corner"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set tables {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}]
        if {![regexp $pattern $text -> template delays]} {
            error "clock groups: $file has no ${kind}_clock_tree_path"
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"}]
        regexp $pattern $text -> slews
        dict set tables $kind [list [split $slews ,] [split $delays ,]]
    }
    return $tables
}

# Linear interpolation in a one-index table, held at its ends
proc table_value {table x} {
    lassign $table xs ys
    set last [expr {[llength $xs] - 1}]
    if {$x <= [lindex $xs 0]} {
        return [lindex $ys 0]
    }
    for {set i 1} {$i <= $last} {incr i} {
        if {$x <= [lindex $xs $i] || $i == $last} {
            set x0 [lindex $xs $i-1]
            set x1 [lindex $xs $i]
            set y0 [lindex $ys $i-1]
            set y1 [lindex $ys $i]
            return [expr {$y0 + ($y1 - $y0) * (min($x, $x1) - $x0) / ($x1 - $x0)}]
        }
    }
}

# Rising clock arrival at a pin, midway between early and late
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        error "clock groups: no rising clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc spread_of {values} {
    format "%6.1f %6.1f %6.1f" [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Print the latency of the top's registers, the SRAM clock pins, the tile clock
# pins and the tile registers behind them, and the skew over all three kinds of
# sink at each corner, to a channel. Returns {corner skew ...}.
proc clock_groups {{channel stdout}} {
    set sram_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram_*"]
    set sram_names [lmap cell $sram_cells {get_full_name $cell}]
    set sram_pins [get_pins -of_objects $sram_cells -filter "name == clk"]
    set tile_pins [get_pins -of_objects [get_cells -quiet -hierarchical -filter "ref_name == crake_tile"] -filter "name == clk"]
    set skews {}
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set registers {}
        dict for {pin time} $pins {
            if {[get_full_name [$pin instance]] ni $sram_names} {
                lappend registers $time
            }
        }
        set srams [lmap pin $sram_pins {rise_arrival $pin $corner}]
        set tables [tile_internal_latency $corner]
        set tile_clocks {}
        set tiles {}
        foreach pin $tile_pins {
            set arrival [rise_arrival $pin $corner]
            set slew [get_property $pin slew_max]
            set inside [expr {([table_value [dict get $tables min] $slew] + [table_value [dict get $tables max] $slew]) / 2.0}]
            lappend tile_clocks $arrival
            lappend tiles [expr {$arrival + $inside}]
        }
        set all [concat $registers $srams $tiles]
        set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        puts $channel "clock: $corner                min   mean    max (ps)"
        puts $channel "clock: $corner top registers [spread_of $registers] ([llength $registers])"
        puts $channel "clock: $corner SRAM pins     [spread_of $srams] ([llength $srams])"
        puts $channel "clock: $corner tile pins     [spread_of $tile_clocks] ([llength $tile_clocks])"
        puts $channel "clock: $corner tile registers[spread_of $tiles]"
        puts $channel [format "clock: %s skew over the hierarchy %.1f ps" $corner $skew]
        dict set skews $corner $skew
    }
    return $skews
}
