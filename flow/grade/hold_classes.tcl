# Hold buffers by the class of path they delay

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
set block [ord::get_db_block]

proc is_buffer { inst } {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Walk back through buffers and inverters to the driver of a chain
proc chain_root { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          return [list port [$bterm getName]]
        }
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] } {
      return [list cell $inst]
    }
    set input [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0]
    set net [$input getNet]
    if { $net == "NULL" } {
      return [list none ""]
    }
  }
}

# Walk forward to the first pins that are not buffers
proc chain_loads { net } {
  set loads {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

proc clock_of { inst } {
  set clocks {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {CLK clk} } {
      set clocks [lmap clock [get_property [sta::db_to_sta_pin $iterm] clocks] { get_name $clock }]
    }
  }
  return [lsort $clocks]
}

# Class of one hold buffer: scan shift where it feeds a scan input, ports
# where its chain starts at an input port or ends at an output, crossings
# where it joins registers of different clocks, functional otherwise
set counts [dict create "scan shift" 0 ports 0 crossings 0 functional 0]
set examples [dict create]
set targets [dict create]
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { set input $iterm }
    if { [$iterm isOutputSignal] } { set output $iterm }
  }
  lassign [chain_root [$input getNet]] root_kind root
  set loads [chain_loads [$output getNet]]
  set class functional
  set scan 0
  set to_port 0
  set load_clocks {}
  foreach load $loads {
    lassign $load kind object
    if { $kind == "port" } {
      set to_port 1
    } elseif { [[$object getMTerm] getName] == "SI" } {
      set scan 1
    } else {
      lappend load_clocks {*}[clock_of [$object getInst]]
    }
  }
  if { $scan } {
    set class "scan shift"
  } elseif { $root_kind == "port" || $to_port } {
    set class ports
  } elseif { $root_kind == "cell" } {
    set root_clocks [clock_of $root]
    if { [llength $root_clocks] > 0 && [llength $load_clocks] > 0 && [lsort -unique $load_clocks] != $root_clocks } {
      set class crossings
    }
  }
  dict incr counts $class
  foreach load $loads {
    lassign $load kind object
    set name [expr { $kind == "port" ? $object : [[$object getInst] getName] }]
    regsub -all {\[[0-9]+\]} $name {[*]} name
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
