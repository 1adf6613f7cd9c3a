# gatesyn synthesis of the release 1.1 patch logic

# Read the arguments
lassign $argv out_dir patch_rtl sync_rtl patch_sdc
if {$patch_sdc eq ""} {
    error "usage: gatesyn tools/eco_synth.tcl OUT_DIR PATCH_SV SYNC_CELL_SV PATCH_SDC"
}
file mkdir $out_dir
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists env(PLATFORM_DIR)]} {
    set platform_dir $env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM

set_thread_count 4

# Read the slow corner of the three flavors, as the design's synthesis does
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Bar the same cells as the design's synthesis, and the adders, which the
# patch does not need
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
    FA* HA*
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_design_rules -needed_arms
set_port_buffer -none
set_layout_estimate -no_port_buffers

# Read and build the patch
read_rtl -top irq_patch $sync_rtl $patch_rtl
read_sdc $patch_sdc
synthesize
report_results > $out_dir/results.txt
write_netlist $out_dir/irq_patch.v
puts "synth: patch netlist $out_dir/irq_patch.v"
