# Clock insertion and skew

# Load a stage database when run on its own
if { [ord::get_db_block] == "NULL" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(CLOCK_DB) $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  if { [info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT) } {
    set spef $::env(OBJECTS_DIR)/clock_report.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

set insertion_limit 350.0
set skew_limit 80.0
set judged {core_clk rx_clk_*}

# Gather the rising-edge registers and the macro clock pins of each clock
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict set sinks [get_name $clock] [get_full_name $pin] $pin
  }
}
set macro_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if { [get_property $pin is_clock] } {
      foreach clock [get_property $pin clocks] {
        dict set sinks [get_name $clock] [get_full_name $pin] $pin
      }
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}

# Arrival of the rising edge at the slow corner, from the clock edge at the
# source, midway between the early and late arrivals as sign-off takes it
proc slow_arrival { pin clock } {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if { ![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late] } {
    return ""
  }
  expr { ($early + $late) / 2 }
}

set failures 0
puts [format "%-10s %6s %6s %9s %9s %9s %9s" Clock Sinks Macros "Min (ps)" "Mean" "Max" "Skew"]
foreach clock [lsort [dict keys $sinks]] {
  set times {}
  set macros 0
  set worst ""
  set worst_time -1e9
  foreach pin [dict values [dict get $sinks $clock]] {
    set time [slow_arrival $pin $clock]
    if { ![string is double -strict $time] } {
      puts "Clock $clock: [get_full_name $pin] has no arrival"
      incr failures
      continue
    }
    lappend times $time
    if { [dict exists $macro_pins [get_full_name $pin]] } {
      incr macros
    }
    if { $time > $worst_time } {
      set worst_time $time
      set worst [get_full_name $pin]
    }
  }
  if { [llength $times] == 0 } {
    continue
  }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set skew [expr { $most - $least }]
  puts [format "%-10s %6d %6d %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] $macros $least $mean $most $skew]

  set held 0
  foreach pattern $judged {
    if { [string match $pattern $clock] } {
      set held 1
    }
  }
  if { !$held } {
    continue
  }
  if { ![[lindex [get_clocks $clock] 0] is_propagated] } {
    puts "Clock $clock: ideal, no tree"
    incr failures
  }
  if { $most > $insertion_limit } {
    puts [format "Clock %s: insertion %.1f ps over %.0f, at %s" $clock $most $insertion_limit $worst]
    incr failures
  }
  if { $skew > $skew_limit } {
    puts [format "Clock %s: skew %.1f ps over %.0f" $clock $skew $skew_limit]
    incr failures
  }
}
foreach pattern $judged {
  if { [llength [lsearch -all -glob [dict keys $sinks] $pattern]] == 0 } {
    puts "Clock $pattern: reaches no register"
    incr failures
  }
}

puts "Clock report: [dict size $macro_pins] macro clock pins, $failures failures"
if { $failures > 0 && [info exists ::env(CLOCK_DB)] } {
  utl::error FLW 750 "$failures clock checks failed."
}
