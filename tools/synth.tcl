# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
file mkdir $out
puts "synthesis: $top into $out"

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, LVT first, then SLVT and the macros' views. Synthesis
# prices SLVT's leakage, so it takes SLVT only on late paths.
foreach vt {LVT SLVT} {
    read_liberty $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach view [split [string trim $env(SYNTH_VIEWS)]] {
    read_liberty $view
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
source $platform/setRC.tcl

# Bar the kit's congested cells, and every flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box [split [string trim $env(SYNTH_BLACKBOXES)]] {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}[split [string trim $env(SYNTH_SOURCES)]]
link_design $top
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt

write_register_record $out/registers.tsv
write_netlist $out/$top.v
puts "synthesis: wrote $out/$top.v"
