# design repair of the nets that break a slew or capacitance limit alone. every other net is held
# for the call and released after it, because the full repair also buffers nets that break no limit.
proc repair_limit_violations {} {
  set block [ord::get_db_block]
  set limit_nets {}
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  foreach line [split $limits "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set slash [string last / $pin_name]
    if {$slash < 0} {
      set net [[$block findBTerm $pin_name] getNet]
    } else {
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
      }
      if {$inst eq "NULL"} {
        error "no instance $inst_name for a limit violation"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    }
    dict set limit_nets $net 1
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $limit_nets $net] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "design repair limited to [dict size $limit_nets] nets"
  repair_design
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
