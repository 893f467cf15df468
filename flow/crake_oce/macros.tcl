# Tile and SRAM placement

# Place a macro by its lower left corner and fix it
proc place_block {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# Tile grid. Rows g run north to south, the first north_rows of them north of
# the band, and columns c = 0 to 3 west to east.
# Columns sit on the site grid, rows on the M4 track grid, so the tiles' pins
# land on the top's tracks.
set centre_x [expr {$die_width / 2.0}]
set channel_left [snap [expr {$centre_x - $central_channel / 2.0}] 0.054]
set channel_right [snap [expr {$centre_x + $central_channel / 2.0}] 0.054]
set column_x [list \
    [snap [expr {$channel_left - 2 * $tile_width - $tile_channel}] 0.054] \
    [snap [expr {$channel_left - $tile_width}] 0.054] \
    $channel_right \
    [snap [expr {$channel_right + $tile_width + $tile_channel}] 0.054]]
set row_y {}
for {set row 0} {$row < $tile_rows} {incr row} {
    if {$row < $north_rows} {
        lappend row_y [snap [expr {$die_height - $edge_margin - ($row + 1) * $tile_height - $row * $row_channel}] 0.048]
    } else {
        set below [expr {$tile_rows - 1 - $row}]
        lappend row_y [snap [expr {$edge_margin + $below * $tile_height + $below * $row_channel}] 0.048]
    }
}
set band_bottom [expr {[lindex $row_y $north_rows] + $tile_height}]
set band_top [lindex $row_y [expr {$north_rows - 1}]]

# Tiles, mirrored west of the central channel so every pin edge faces it
set tile_pattern {g_row\\?\[([0-9]+)\\?\][./]g_tile\\?\[([0-9]+)\\?\][./]u_tile$}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "crake_tile"} continue
    if {![regexp $tile_pattern [$inst getName] -> row column]} {
        error "macros: tile [$inst getName] has no row and column in its name"
    }
    set orientation [expr {$column < 2 ? "MY" : "R0"}]
    place_block $inst [lindex $column_x $column] [lindex $row_y $row] $orientation
    puts "macros: tile $row,$column at [lindex $column_x $column] [lindex $row_y $row] $orientation"
}

# Object banks in four facing pairs, two each side of the central channel. Frame 0
# bank b is mirrored, so its pins face those of frame 1 bank b across the pair's
# channel, where the bank address muxes and the first level of the crossbar sit.
set pair_x [list \
    [expr {$channel_left - 2 * ($bank_gap + $pair_width)}] \
    [expr {$channel_left - $bank_gap - $pair_width}] \
    [expr {$channel_right + $bank_gap}] \
    [expr {$channel_right + 2 * $bank_gap + $pair_width}]]
set bank_y [snap [expr {($band_bottom + $band_top - $bank_height) / 2.0}] 0.048]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
        error "macros: bank [$inst getName] has no index in its name"
    }
    set frame [expr {$bank / 4}]
    set pair [expr {$bank % 4}]
    set x [lindex $pair_x $pair]
    if {$frame == 0} {
        set orientation MY
    } else {
        set x [expr {$x + $bank_width + $pair_channel}]
        set orientation R0
    }
    place_block $inst [snap $x 0.054] $bank_y $orientation
    puts "macros: bank $bank at [snap $x 0.054] $bank_y $orientation"
}

# Pose buffers, stacked west of the banks with their pins towards them. A gap of
# 40 M4 tracks parts the stack, because a wire to a pin at the top of the lower
# buffer otherwise runs too close to the upper buffer's obstruction.
set buffer_x [snap [expr {[lindex $pair_x 0] - $bank_gap - $buffer_width}] 0.054]
set buffer_gap 1.92
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {![regexp {g_buffer\\?\[([0-9]+)\\?\]} [$inst getName] -> buffer]} {
        error "macros: pose buffer [$inst getName] has no index in its name"
    }
    set y [format %.3f [expr {$bank_y - $buffer_gap / 2.0 + (1 - $buffer) * ($buffer_height + $buffer_gap)}]]
    place_block $inst $buffer_x $y MY
    puts "macros: pose buffer $buffer at $buffer_x $y MY"
}

# Keep registers inside a region
proc guide_registers {name insts left bottom right top} {
    if {![llength $insts]} {
        error "macros: no register for region $name"
    }
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "macros: [llength $insts] registers kept in region $name"
}

# Registers of one unit. Only registers keep their unit's name in the netlist.
proc unit_registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

# Registers that ports feed or that feed ports, straight or through buffers
proc port_registers {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set further {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$input != [$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isSequential]} {
                        lappend found $inst
                    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        foreach other [$inst getITerms] {
                            set onward [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
                            if {$onward && [$other getNet] ne "NULL"} {
                                lappend further [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $further
        }
    }
    return [lsort -unique $found]
}

# The stream's port registers sit next to their pins, and each row's repeater in the
# central channel beside its tiles. The rest of the ingress and egress is left to the
# placer, because their logic, which has no unit name, would otherwise be torn from
# their registers across the banks.
set port_strip 15.0
guide_registers west_ports [port_registers {in_* rst_n}] 0 $band_bottom $port_strip $band_top
guide_registers east_ports [port_registers {out_*}] [expr {$die_width - $port_strip}] $band_bottom $die_width $band_top
for {set row 0} {$row < $tile_rows} {incr row} {
    guide_registers repeater$row [unit_registers "g_row\\\[$row\\\].u_repeater.*"] \
        [expr {$channel_left + $macro_halo}] [lindex $row_y $row] \
        [expr {$channel_right - $macro_halo}] [expr {[lindex $row_y $row] + $tile_height}]
}

# The ingress's copy of each trajectory ID stays beside the ingress, so that
# the long wire to the egress's own copy runs from register to register. Left
# to the placer, these registers moved next to the egress and took the wire
# into the parser's logic paths, which coupling slowed by over 100 ps.
guide_registers id_values [unit_registers "u_ingress.id_value*"] \
    $port_strip $band_bottom [expr {$port_strip + $ingress_width}] $band_top
