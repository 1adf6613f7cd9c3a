# Timing of a placed database at the slow corner, with wires estimated from
# the placement, and ideal clocks or, once the tree is built, propagated ones:
# every setup end by path group, the worst path from each channel's ready
# input, the clock gates' lead and the worst hold ends after the tree, the
# ten worst register-to-register paths, the fill outputs, the paths from the
# synchronizer first stages and the cells' threshold flavours

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
# After the tree, the constraints are read as the flow reads them then, so
# that port budgets count from the tree's mean arrival, and clock wires are
# estimated on M5, where the tree is routed
if { [env_var_equals REPORT_PROPAGATED 1] } {
  set ::clock_tree_built 1
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
} else {
  read_sdc $::env(REPORT_SDC)
}
estimate_parasitics -placement
# The folder is emptied first, since the summary reads the gate-lead and hold
# reports wherever they stand
set out $::env(REPORT_OUT)
file delete -force $out
file mkdir $out

report_worst_slack -max
report_tns
sta::redirect_file_begin $out/ends_setup.txt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end
sta::redirect_file_end

for { set slice 0 } { $slice < 4 } { incr slice } {
  sta::redirect_file_begin $out/ready_$slice.txt
  report_checks -path_delay max -from [get_ports ch${slice}_ready] -fields {fanout cap slew input_pins} -digits 1
  sta::redirect_file_end
}

# Where the port's data registers sit behind clock gates, the gates' clock
# lead: the capture clock at each gate's enable and at the first data
# register behind it
set port_gates {}
if { [env_var_equals REPORT_PROPAGATED 1] } {
  for { set slice 0 } { $slice < 4 } { incr slice } {
    for { set gate 0 } { $gate < 4 } { incr gate } {
      set enable [get_pins -quiet "u_slice\\\[$slice\\\].u_unit.g_port\\\[$gate\\\].u_gate.u_icg/ENA"]
      if { [llength $enable] > 0 } {
        lappend port_gates $slice $gate $enable
      }
    }
  }
}
if { [llength $port_gates] > 0 } {
  sta::redirect_file_begin $out/lead.txt
  foreach { slice gate enable } $port_gates {
    set bit [expr { $gate * 64 }]
    report_checks -path_delay max -to $enable -digits 1
    report_checks -path_delay max -to [get_pins "u_slice\\\[$slice\\\].u_unit.ch_data\\\[$bit\\\]\$_DFF_P_/D"] -digits 1
  }
  sta::redirect_file_end
}

# Hold, once the tree is built and repaired
if { [env_var_equals REPORT_PROPAGATED 1] } {
  sta::redirect_file_begin $out/hold.txt
  report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -digits 1
  sta::redirect_file_end
}

set registers [all_registers]
sta::redirect_file_begin $out/reg_to_reg.txt
report_checks -path_delay max -from $registers -to $registers -group_path_count 10 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {fanout} -digits 1
sta::redirect_file_end

sta::redirect_file_begin $out/fill.txt
report_checks -path_delay max -to [get_ports fill*] -group_path_count 32 -endpoint_path_count 1 -format end
report_checks -path_delay max -to [get_ports fill*] -fields {fanout} -digits 1
sta::redirect_file_end

set first_stages [get_cells -hierarchical *sync_stage1*]
sta::redirect_file_begin $out/sync_first.txt
report_checks -path_delay max -from $first_stages -group_path_count 1000 -endpoint_path_count 1 -format end
sta::redirect_file_end

# Cells by threshold flavour, by count and by area
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  if { [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] && [dict exists $counts $flavour] } {
    dict incr counts $flavour
    dict set areas $flavour [expr { [dict get $areas $flavour] + [$master getWidth] * [$master getHeight] }]
  }
}
set handle [open $out/flavours.txt w]
foreach flavour {R L SL} {
  puts $handle [format "%s %d %.1f" $flavour [dict get $counts $flavour] \
    [expr { [dict get $areas $flavour] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2 }]]
}
close $handle
puts "Report: written to $out"
