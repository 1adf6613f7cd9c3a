# Ready paths of every channel port register

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed wires as extracted, or estimated from the placement. They come
# before the constraints, whose port budgets count from the mean clock
# arrival that the wires give.
if { [env_var_exists_and_non_empty REPORT_SPEF] } {
  read_spef $::env(REPORT_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set out $::env(REPORT_OUT)
file delete -force $out
file mkdir $out

# Write the longest and shortest path to each register behind a ready input,
# with the capture clock spelled out, so that its lateness can be read
for { set slice 0 } { $slice < 4 } { incr slice } {
  set port [get_ports ch${slice}_ready]
  sta::redirect_file_begin $out/max_$slice.txt
  report_checks -path_delay max -from $port -group_path_count 2000 -endpoint_path_count 1 \
    -format full_clock -digits 2
  sta::redirect_file_end
  foreach corner {slow fast} {
    sta::redirect_file_begin $out/min_${corner}_$slice.txt
    report_checks -path_delay min -corner $corner -from $port -group_path_count 2000 -endpoint_path_count 1 \
      -format full_clock -digits 2
    sta::redirect_file_end
  }
}
puts "Port window: written to $out"
