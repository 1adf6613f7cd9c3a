# Placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::failures 0

proc fail { message } {
  utl::warn FLW 740 $message
  incr ::failures
}

# Read the constraints, which must name nothing that is missing
puts "Check: constraints in $::env(CHECK_SDC)"
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp -nocase {warning|error} $line] } {
    fail "Constraint read: $line"
  }
}

# Every endpoint must be constrained
puts "Check: unconstrained endpoints"
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
if { [regexp {(\d+) unconstrained endpoint} $messages -> count] } {
  fail "$count unconstrained endpoints."
}

# Every supply pin must be on its net, and each grid must hang together
puts "Check: supply connections"
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $unconnected] > 0 } {
  fail "[llength $unconnected] supply pins off their nets, such as [lrange $unconnected 0 4]."
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    fail "Grid of $net: $message"
  }
}

# Macros must be fixed inside the core, apart from each other
puts "Check: macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fail "Macro $name is not fixed."
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "Macro $name lies outside the core."
  }
  foreach other $macros {
    if { $other == $inst } {
      break
    }
    set next [$other getBBox]
    if { [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
      && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax] } {
      fail "Macros $name and [$other getName] overlap."
    }
  }
}

if { $::failures > 0 } {
  utl::error FLW 741 "$::failures placement checks failed."
}
puts "Placement checks passed: constraints, endpoints, supplies and [llength $macros] macros."
