# Hold slack of every endpoint near the limit, as the flow extracts it

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# One line per endpoint and corner: corner, slack in ps, endpoint pin
set handle [open $::env(REPORT_OUT) w]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 30] {
    puts $handle [format "%s %.2f %s" $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $handle
puts "Hold gap: written to $::env(REPORT_OUT)"
