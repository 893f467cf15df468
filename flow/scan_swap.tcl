# Scan flop swap

source flow/open.tcl

# Replace every flop by the scan flop of the same drive and threshold voltage,
# under the same name, and join its scan enable. Both have only a QN output,
# so no logic changes. The masters' pins differ, so each flop is built anew.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
        set name [$inst getName]
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$scan_flop findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] addInst $scan_flop
        }
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        incr swapped
    } elseif {[[$inst getMaster] isBlock]} {
        continue
    } elseif {[[$inst getMaster] isSequential] && ![regexp {^(SDFH|ICG)} $master]} {
        error "scan swap: [$inst getName] is a $master, which has no scan twin"
    }
}
puts "scan swap: $swapped flops now scan flops"

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
