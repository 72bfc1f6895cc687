# Synthesis of maturin_prs

# Arguments: output folder, constraints, then the RTL files in order
lassign $argv out sdc
set sources [lrange $argv 2 end]
set top maturin_prs
file mkdir $out

set_thread_count 3

# Read slow-corner libraries, LVT first for the time unit, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Bar cells
# DFFHQx4 has no scan twin and scan flops are swapped in by the layout. Flip-flops and clock gates come from LVT
# alone, and the fractional drive strengths stay out as in the platform's own flow.
set_dont_use {
    DFFHQx4_* SDF* DFFL* DFFASR* DHL* DLL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
    ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}
unset_dont_use {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_R}

# Keep stored values and register names for the equivalence check and sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate clocks of enabled registers
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Read design and constraints
# A derivative's design description names defines that select its RTL, passed in RTL_DEFINES.
set define_options {}
foreach name [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : {}}] {
    lappend define_options -define $name
}
read_rtl -top $top {*}$define_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The clock tree clocks the table SRAMs 50 ps early, and the B0 change needs 60 ps more on the next-state paths, so
# synthesis builds the paths into the table pins 120 ps shorter than the constraints ask, 10 ps of it for the tree.
set table_pins [get_pins {u_state_table.u_bank*.u_macro/addr_in* u_state_table.u_bank*.u_macro/ce_in
    u_state_table.u_bank*.u_macro/we_in}]
set_path_margin 120 -to $table_pins

# Build netlist
synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat $out/$top.v

# Report
report_results
report_cell_usage -flat
report_design_area
report_estimate -path_count 20
report_checks -path_count 20

# Report the parse loop and the crossbar
puts "paths: L1, table read to the engine"
report_checks -from [get_cells u_state_table.u_bank*] -to [get_cells u_engine.*] -path_count 2
puts "paths: L1, context window to the engine"
report_checks -from [get_cells u_context*] -to [get_cells u_engine.*] -path_count 2
puts "paths: L2, engine to the table address"
report_checks -to [get_pins u_state_table.u_bank*/addr_in*] -path_count 2
puts "paths: crossbar select"
report_checks -to [get_cells u_context*.u_crossbar.value_q*] -path_count 2
