# Abstract view

source flow/open.tcl

# Block every routing layer of this level over the core, since the placed
# design has no signal wires yet to show where the top may not route
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach layer [split [string trim $env(FLOW_BLOCKED_LAYERS)]] {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

write_abstract_lef -bloat_occupied_layers $env(FLOW_OUTPUT)
