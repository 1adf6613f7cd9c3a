# Ready paths of every channel port register

source $::env(SCRIPTS_DIR)/util.tcl

# Read one corner alone when asked. The constraints take their reference
# register from the corners in the session, so a single-corner session picks
# the sign-off's reference and gives the sign-off's slack.
if { [env_var_exists_and_non_empty REPORT_CORNER] } {
  set corners [list $::env(REPORT_CORNER)]
  define_corners {*}$corners

  # Take the sign-off's copy of a library where it keeps one. Its clock gates
  # lose the when condition on the gated clock's arcs, which moves every
  # gated register's clock arrival.
  foreach library $::env([string toupper $corners]_LIB_FILES) {
    if { [env_var_exists_and_non_empty REPORT_LIBRARY_ROOT] && [file readable $::env(REPORT_LIBRARY_ROOT)$library] } {
      set library $::env(REPORT_LIBRARY_ROOT)$library
    }
    read_liberty -corner $corners $library
  }
} else {
  set corners {slow fast}
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db [file join $::env(RESULTS_DIR) $::env(REPORT_DB)]
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed wires as extracted, or estimated from the placement. They come
# before the constraints, whose port budgets count from the mean clock
# arrival that the wires give.
if { [env_var_exists_and_non_empty REPORT_SPEF] } {
  if { ![file readable $::env(REPORT_SPEF)] } {
    puts "Port window: FAILED, no parasitics at $::env(REPORT_SPEF)"
    exit 1
  }
  read_spef $::env(REPORT_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# Read the parasitics again, as the sign-off does. The constraints ask for
# clock arrivals while they are read, and the timer keeps the wire models of
# that query, so the drive on the input ports would not reach their nets.
if { [env_var_exists_and_non_empty REPORT_SPEF] } {
  read_spef $::env(REPORT_SPEF)
}
set_propagated_clock [all_clocks]
set out $::env(REPORT_OUT)
file mkdir $out

# Write the longest and shortest path to each register behind a ready input,
# with the capture clock spelled out, so that its lateness can be read
for { set slice 0 } { $slice < 4 } { incr slice } {
  set port [get_ports ch${slice}_ready]
  if { "slow" in $corners } {
    sta::redirect_file_begin $out/max_$slice.txt
    report_checks -path_delay max -corner slow -from $port -group_path_count 2000 -endpoint_path_count 1 \
      -format full_clock -digits 2
    sta::redirect_file_end
  }
  foreach corner $corners {
    sta::redirect_file_begin $out/min_${corner}_$slice.txt
    report_checks -path_delay min -corner $corner -from $port -group_path_count 2000 -endpoint_path_count 1 \
      -format full_clock -digits 2
    sta::redirect_file_end
  }
}
puts "Port window: corners $corners written to $out"
