# gatesyn synthesis of pbuf

# Read the arguments
lassign $argv out_dir stage_entries
if {$out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR \[STAGE_ENTRIES\]"
}
file mkdir $out_dir
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists env(PLATFORM_DIR)]} {
    set platform_dir $env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Take the RTL list from design.json, leaving out the bench's own list
set handle [open design.json]
set design [read $handle]
close $handle
regsub {"bench"\s*:\s*\{[^\}]*\}} $design {} design
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
    error "design.json has no list of files"
}
set rtl_files [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $listed] {set name}]
set include_dirs {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
    set include_dirs [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $listed] {set name}]
}
puts "synth: [llength $rtl_files] RTL files, STAGE_ENTRIES [expr {$stage_entries eq "" ? "as in the RTL" : $stage_entries}]"

set_thread_count 8

# Read the slow corner of the three flavors, and the memories last, since the
# first library sets the units (ps, fF)
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_64x64 fakeram7_256x256 fakeram7_256x32} {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}
set handle [open $out_dir/libraries.txt w]
puts $handle [join $libraries \n]
close $handle

# Read the layers and cells for the wire estimate
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_256x256 fakeram7_256x32} {
    read_lef $lef_dir/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# Bar cells. DFFHQx4 and DFFLQx4 have no scan twin, scan flip-flops are
# swapped in after the floorplan, clock gates are only instantiated, and the
# weak cells are barred as in the platform. Flip-flops come from LVT alone.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
}

# Keep every register as written, stored in its own polarity, so the RTL
# check of sign-off and the equivalence check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build the gates so that a four-state simulation knows every value that the
# RTL knows, also before the resets have reached the registers
set_design_rules -needed_arms

# Read the design
set read_options [list -top pbuf]
foreach include_dir $include_dirs {
    lappend read_options -include $include_dir
}
if {$stage_entries ne ""} {
    lappend read_options -parameter STAGE_ENTRIES=$stage_entries
}
read_rtl {*}$read_options {*}$rtl_files

# Read the functional constraints, which source signoff's port helper
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the instantiated clock gates, the always-open ones too
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synth: [llength $clock_gates] instantiated clock gates kept"
set_dont_touch $clock_gates

# Synthesize, keeping the inner stages for the equivalence check
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/pbuf.v
puts "synth: netlist $out_dir/pbuf.v"

# Report the SLVT share of the instances
set cells [get_cells *]
set masters [lmap cell $cells {get_property $cell ref_name}]
set slvt [llength [lsearch -all -glob $masters *_ASAP7_75t_SL]]
puts [format "synth: %d cells, %d SLVT (%.1f%%)" [llength $cells] $slvt [expr {100.0 * $slvt / [llength $cells]}]]
