# Scan chain definitions

source flow/open.tcl

set block [ord::get_db_block]

# Follow a chain net to the next scan input or to the scan output port,
# through buffers and inverters: {flop INST INVERSIONS}, {block INST INDEX
# INVERSIONS} at a hardened block's scan input, {port INVERSIONS} or {}
proc chain_next {net port} {
    set front [list [list $net 0]]
    while {[llength $front]} {
        set later {}
        foreach step $front {
            lassign $step net inversions
            if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
                return [list port $inversions]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst $inversions]
                }
                if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> index]} {
                    return [list block $inst $index $inversions]
                }
                if {[regexp {^(BUF|INV|HB)} $master] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                    lappend later [list [[$inst getFirstOutput] getNet] [expr {$inversions + [string match INV* $master]}]]
                }
            }
        }
        set front $later
    }
    return {}
}

# Chains of the hardened blocks, from their own definition files named in
# FLOW_BLOCK_CHAINS as master and file pairs
if {[info exists env(FLOW_BLOCK_CHAINS)]} {
    foreach {master file} $env(FLOW_BLOCK_CHAINS) {
        set handle [open $file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^chain ([0-9]+) \S+ \S+ [0-9]+ out_inverted ([01])$} $line -> chain inverted]} {
                set block_out($master,$chain) $inverted
                set block_flops($master,$chain) {}
            } elseif {[regexp {^  [0-9]+ (\S+) ([01])$} $line -> flop inverted]} {
                lappend block_flops($master,$chain) [list $flop $inverted]
            }
        }
        close $handle
    }
}

# List each chain from its scan input, with the inversions that reach each
# flop's scan input; every flop's only output, QN, inverts once more. A chain
# through a hardened block takes in the block's flops under its instance name.
set chains [open $env(FLOW_OUTPUT) w]
puts $chains "# chain scan_in scan_out flops, then position flop inverted"
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {![regexp {^scan_in\[([0-9]+)\]$} $bterm -> index]} {
        continue
    }
    set port "scan_out\[$index\]"
    set net [[$block findBTerm $bterm] getNet]
    set parity 0
    set flops {}
    while 1 {
        set stop [chain_next $net $port]
        if {[lindex $stop 0] eq "block"} {
            lassign $stop - inst chain inversions
            set master [[$inst getMaster] getName]
            if {![info exists block_out($master,$chain)]} {
                error "chains: no definition of chain $chain of $master"
            }
            set parity [expr {($parity + $inversions) % 2}]
            foreach flop $block_flops($master,$chain) {
                lappend flops [list "[$inst getName]/[lindex $flop 0]" [expr {($parity + [lindex $flop 1]) % 2}]]
            }
            set parity [expr {($parity + $block_out($master,$chain)) % 2}]
            set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
            continue
        }
        if {[lindex $stop 0] ne "flop"} {
            break
        }
        lassign $stop - inst inversions
        set parity [expr {($parity + $inversions) % 2}]
        lappend flops [list [$inst getName] $parity]
        set parity [expr {1 - $parity}]
        set net [[$inst findITerm QN] getNet]
    }
    if {[lindex $stop 0] ne "port"} {
        error "chains: chain $index does not reach $port"
    }
    set parity [expr {($parity + [lindex $stop 1]) % 2}]
    puts $chains "chain $index $bterm $port [llength $flops] out_inverted $parity"
    set position 0
    foreach flop $flops {
        puts $chains "  $position [lindex $flop 0] [lindex $flop 1]"
        incr position
    }
    puts "chains: chain $index holds [llength $flops] flops"
}
close $chains
