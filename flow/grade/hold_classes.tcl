# Hold buffers by the class of path they delay

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. scan_procs.tcl]
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
set block [ord::get_db_block]

set counts [dict create "scan shift" 0 ports 0 crossings 0 functional 0]
set examples [dict create]
set targets [dict create]
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  lassign [hold_class $inst] class loads
  dict incr counts $class
  foreach load $loads {
    lassign $load kind object
    set name [expr { $kind == "port" ? $object : [[$object getInst] getName] }]
    # Bus bits, escaped or not, count as one target
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    regsub -all {\\} $name {} name
    regsub {\$_.*$} $name {} name
    dict incr targets [list $class $name]
    break
  }
  if { ![dict exists $examples $class] } {
    dict set examples $class [$inst getName]
  }
}
set total 0
foreach class [dict keys $counts] {
  incr total [dict get $counts $class]
}
puts "Hold buffers in $::env(REPORT_DB): $total"
foreach class [dict keys $counts] {
  set example [expr { [dict exists $examples $class] ? [dict get $examples $class] : "-" }]
  puts [format "Hold class %-12s %6d  %5.1f%%  e.g. %s" $class [dict get $counts $class] \
    [expr { $total ? 100.0 * [dict get $counts $class] / $total : 0 }] $example]
}

# The registers each class delays most
foreach class [dict keys $counts] {
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict filter $targets script { key value } { expr { [lindex $key 0] == $class } }]]
  foreach { key count } [lrange $ranked 0 11] {
    puts [format "Hold target %-12s %6d  %s" $class $count [lindex $key 1]]
  }
}
