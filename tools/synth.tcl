# ============================================================================
# synth.tcl
# Synthesis of tau at the slow corner
# ============================================================================

# Words: netlist, report folder, SDC, then the RTL files
lassign $argv netlist reports sdc
set sources [lrange $argv 3 end]
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT comes first and sets the units. LVT and SLVT are mixed in where a
# path needs them, and the SRAM views come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty {}
foreach vt {RVT LVT SLVT} {
    lappend liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
read_liberty $liberty

# Cells kept out
# Every flop must be a rising-edge DFFHQN, which has an SDFH twin for the
# swap after the floorplan, and the flops stay RVT. Clock gates come only
# from the RTL.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_thread_count 4
# RTL_DEFINES holds NAME=VALUE words, such as the lane count of a derivative.
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) { lappend defines -define $define }
}
read_rtl -top tau {*}$defines {*}$sources
set_reset_inputs {rst_n rst_csr_n}

# Registers keep their names, polarity and number, so that the sign-off
# register check and equivalence can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# The tie cells of the ID revision and their nets stay as the RTL places
# them, so that a fix in metal alone can rewire a bit of the revision.
set revision_ties [get_cells -hierarchical *u_revision*u_tie]
if {[llength $revision_ties] != 8} {
    error "synth: [llength $revision_ties] revision tie cells found, expected 8"
}
set_dont_touch $revision_ties

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -stages $reports/stages
write_netlist $netlist

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_paths.txt
