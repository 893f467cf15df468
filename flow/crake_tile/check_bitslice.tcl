# Bit-slice placement check

source flow/open.tcl

# Every register of the plan stands fixed at its slot's corner
set block [ord::get_db_block]
set plan [open $env(FLOW_PLAN)]
set registers 0
set failures {}
while {[gets $plan line] >= 0} {
    lassign $line name stage x y
    incr registers
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend failures "$name of $stage is gone"
        continue
    }
    if {![$inst isFixed]} {
        lappend failures "$name of $stage is not fixed"
    }
    if {[$inst getLocation] ne [list $x $y]} {
        lappend failures "$name of $stage stands at [$inst getLocation], planned at $x $y"
    }
}
close $plan

# Every pipeline register is in the plan
source flow/crake_tile/bitslice_plan.tcl
set found 0
dict for {stage fields} [bitslice_registers] {
    dict for {field bits} $fields {
        incr found [dict size $bits]
    }
}
if {$found != $registers} {
    lappend failures "the design has $found pipeline registers, the plan $registers"
}

foreach failure [lrange $failures 0 49] {
    puts "check: FAIL $failure"
}
if {[llength $failures]} {
    error "check: [llength $failures] bit-slice failures"
}
puts "check: PASS $registers pipeline registers in their bit-slice slots"
