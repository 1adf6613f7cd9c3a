# Scan chain hops of a stage database: for each scan flop's SI pin, the scan
# flop that drives it through buffers and inverters, the number of those
# cells between, and whether both flops hang on the same clock leaf net.
# Every hop must end at a scan flop or a port; anything else stops the
# report.

source [file join [file dirname [file normalize [info script]]] .. scan_procs.tcl]
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
set block [ord::get_db_block]

set counts [dict create same 0 other 0 port 0]
set buffers [dict create same 0 other 0 port 0]
set histogram [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [scan_hop $inst] kind count
  dict incr counts $kind
  dict incr buffers $kind $count
  dict incr histogram "$kind $count"
}
foreach {kind text} {same "within one clock leaf" other "across clock leaves" port "from a scan input port"} {
  puts [format "Scan hops %-24s %6d, %5d buffers" $text [dict get $counts $kind] [dict get $buffers $kind]]
}
foreach key [lsort [dict keys $histogram]] {
  lassign $key kind count
  puts [format "Scan hops %-6s with %d buffers %6d" $kind $count [dict get $histogram $key]]
}
