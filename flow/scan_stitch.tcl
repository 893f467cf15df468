# Scan stitching

source flow/open.tcl

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_limit 300

# Remove a cell that no longer drives anything, and the ties behind it
proc remove_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
            return
        }
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        $iterm disconnect
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
            }
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach driver $drivers {
        remove_unloaded $driver
    }
}

# Take a chain for every scan input that nothing reads yet
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] && ![llength [[$bterm getNet] getITerms]]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
set chain_count [llength $chains]

# Collect the scan flops whose scan input is still open
set flops {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flop_count [llength $flops]
if {!$chain_count} {
    error "scan stitch: no open scan input for $flop_count flops"
}
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $chain_limit} {
    error "scan stitch: $flop_count flops need chains of $chain_length, over $chain_limit"
}
puts "scan stitch: $flop_count flops in $chain_count chains of up to $chain_length"

# Order each chain by place: a horizontal band of the block, out along its
# lower half and back along its upper half, so it ends beside its start
set flops [lsort -integer -index 1 $flops]
set definitions [open $env(FLOW_OUTPUT).chains w]
foreach index $chains {
    set band [lrange $flops 0 [expr {$chain_length - 1}]]
    set flops [lrange $flops $chain_length end]
    set half [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 0 [lrange $band $half end]]]

    # Join each flop's scan input to the output before it
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set position 0
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_chain${index}_$position]
        }
        set previous [$output getNet]
        incr position
    }

    # Drive the scan output from the last flop, through a buffer of its own
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_unloaded $driver
        }
    }
    set port_buffer [odb::dbInst_create $block $buffer scan_out_buffer$index]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net
    puts "scan stitch: chain $index has [llength $order] flops"

    # List the chain from its input, each flop inverting
    puts $definitions "chain $index scan_in\[$index\] scan_out\[$index\] [llength $order]"
    foreach flop $order {
        puts $definitions "  [[lindex $flop 2] getName]"
    }
}
close $definitions

# Join the new buffers to the supply
global_connect

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
