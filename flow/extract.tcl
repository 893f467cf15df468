# Extraction for timing

# Extract the routed wires with the kit's rules, write them as SPEF and give
# them to the timer at every corner. The kit has one set of rules, so both
# corners read the same file.
proc extract_for_timing {spef} {
    global platform corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
