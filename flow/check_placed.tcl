# Placement and constraint checks

# Note every constraint query that finds nothing while the constraints are read
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
source flow/open.tcl
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename checked_$query $query
}

set block [ord::get_db_block]
set failures {}
foreach query $unmatched {
    lappend failures "a constraint matches nothing: $query"
}

# Every endpoint has a constraint
if {![check_setup -verbose -unconstrained_endpoints]} {
    lappend failures "unconstrained endpoints, listed above"
}

# Every cell is placed legally
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend failures "[$inst getName] is not placed"
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# Macros lie inside the core, on the manufacturing grid, clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# Every supply pin is on a supply net, and each supply net is one grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net: $message"
    }
}

# Trace each scan chain from its input port to its output port, through
# repair buffers and inverters, and count its flops
set chain_limit 300

# Find what a chain net reaches next through up to sixteen buffers or
# inverters: {flop INST}, {port}, {block} or {}
proc chain_next {net port} {
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set later {}
        foreach net $front {
            if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
                return port
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
                    return block
                }
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                    lappend later [[$inst getFirstOutput] getNet]
                }
            }
        }
        set front $later
    }
    return {}
}

set chained 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set port "scan_out\[$index\]"
    set net [$bterm getNet]
    set flops 0
    while 1 {
        set stop [chain_next $net $port]
        if {[lindex $stop 0] ne "flop" || $flops > $chain_limit} {
            break
        }
        incr flops
        set net [[[lindex $stop 1] findITerm QN] getNet]
    }
    if {$stop eq "block"} {
        continue
    }
    if {$stop ne "port"} {
        lappend failures "scan chain $index does not reach $port"
    } elseif {$flops > $chain_limit} {
        lappend failures "scan chain $index holds $flops flops, over $chain_limit"
    }
    incr chained $flops
    puts "check: scan chain $index holds $flops flops"
}
set scan_flops [llength [lmap inst [$block getInsts] { expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]} }]]
if {$chained != $scan_flops} {
    lappend failures "the chains hold $chained of $scan_flops scan flops"
}

# Report and fail
foreach failure [lrange $failures 0 49] {
    puts "check: FAIL $failure"
}
if {[llength $failures]} {
    error "check: [llength $failures] failures in [file tail $env(FLOW_SDC)]"
}
puts "check: PASS [llength [$block getInsts]] cells, [llength $macros] macros, constraints [file tail $env(FLOW_SDC)]"
