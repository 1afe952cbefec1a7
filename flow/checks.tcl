set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints that match nothing
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraint: $line"
  }
}

# unconstrained endpoints
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set setup_messages [utl::redirectStringEnd]
foreach line [split $setup_messages "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend failures "unconstrained endpoint: $endpoint"
  }
}

# macros: placed, fixed, inside the core, in an allowed orientation, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {[$inst getOrient] ni [dict get $macro_orientations [[$inst getMaster] getName]]} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, and a grid without loose pieces
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid, $message"
  }
}

set shown [lrange $failures 0 49]
foreach failure $shown {
  puts "check failed: $failure"
}
puts "checks: [llength $failures] failures"
if {[llength $failures] > 0 && [info exists ::env(FLOW_CHECKS)] && $::env(FLOW_CHECKS) eq "fatal"} {
  error "checks after global placement failed"
}
