source $::env(FLOW_DIR)/common.tcl
set corner [string toupper $::env(CORNER)]
set model_file $::env(MODEL)
set limit $::env(MODEL_LIMIT_PS)
set work $::env(WORK_DIR)

# liberty reader
proc liberty_tokens {text} {
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {\\\n} $text { } text
  regexp -all -inline {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]} $text
}

# a group is {type arguments attributes children}, with attributes as a dict of lists
proc liberty_group {tokens indexName} {
  upvar $indexName index
  set attributes [dict create]
  set children {}
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    incr index
    if {$token eq "\}"} {
      return [list $attributes $children]
    }
    if {$token eq ";"} {
      continue
    }
    set next [lindex $tokens $index]
    if {$next eq ":"} {
      dict set attributes $token [string trim [lindex $tokens [incr index]] {"}]
      incr index
      continue
    }
    if {$next ne "("} {
      error "liberty: unexpected '$token' near token $index"
    }
    incr index
    set arguments {}
    while {[set item [lindex $tokens $index]] ne ")"} {
      if {$item ne ","} {
        lappend arguments [string trim $item {"}]
      }
      incr index
    }
    incr index
    if {[lindex $tokens $index] eq "\{"} {
      incr index
      lassign [liberty_group $tokens index] group_attributes group_children
      lappend children [list $token $arguments $group_attributes $group_children]
    } else {
      dict set attributes $token $arguments
    }
  }
  error "liberty: unbalanced braces"
}

proc children_of {group type} {
  lmap child [lindex $group 3] {
    if {[lindex $child 0] ne $type} continue
    set child
  }
}

proc attribute {group name {default ""}} {
  set attributes [lindex $group 2]
  if {[dict exists $attributes $name]} {
    return [dict get $attributes $name]
  }
  return $default
}

proc numbers {text} {
  split [string map {" " ""} [join $text ,]] ,
}

# table with its axes, from its template or its own index lines
proc read_table {group} {
  set template [lindex $group 1 0]
  set table [dict create variables {} axes {}]
  if {$template ne "scalar"} {
    if {![dict exists $::templates $template]} {
      error "liberty: no template $template"
    }
    set table [dict get $::templates $template]
  }
  set axes [dict get $table axes]
  foreach axis {1 2} {
    if {[attribute $group index_$axis] ne ""} {
      lset axes [expr {$axis - 1}] [numbers [attribute $group index_$axis]]
    }
  }
  dict set table axes $axes
  dict set table values [lmap row [attribute $group values] {numbers $row}]
  return $table
}

# linear between the two nearest points, and beyond the ends, as the timer does
proc interpolate {axis value} {
  set count [llength $axis]
  if {$count == 1} {
    return {0 0 0.0}
  }
  set low 0
  while {$low < $count - 2 && $value > [lindex $axis [expr {$low + 1}]]} {
    incr low
  }
  set high [expr {$low + 1}]
  set span [expr {[lindex $axis $high] - [lindex $axis $low]}]
  list $low $high [expr {($value - [lindex $axis $low]) / $span}]
}

proc lookup {table inputs} {
  set points {}
  foreach variable [dict get $table variables] axis [dict get $table axes] {
    if {![dict exists $inputs $variable]} {
      error "liberty: no measured value for table variable $variable"
    }
    lappend points [interpolate $axis [dict get $inputs $variable]]
  }
  set values [dict get $table values]
  if {[llength $points] == 0} {
    return [lindex $values 0 0]
  }
  if {[llength $points] == 1} {
    lassign [lindex $points 0] low high weight
    set row [expr {[llength $values] == 1 ? [lindex $values 0] : [concat {*}$values]}]
    return [expr {(1 - $weight) * [lindex $row $low] + $weight * [lindex $row $high]}]
  }
  lassign [lindex $points 0] low1 high1 weight1
  lassign [lindex $points 1] low2 high2 weight2
  set near [expr {(1 - $weight2) * [lindex $values $low1 $low2] + $weight2 * [lindex $values $low1 $high2]}]
  set far [expr {(1 - $weight2) * [lindex $values $high1 $low2] + $weight2 * [lindex $values $high1 $high2]}]
  expr {(1 - $weight1) * $near + $weight1 * $far}
}

# model
set channel [open $model_file]
set tokens [liberty_tokens [read $channel]]
close $channel
set index 0
if {[lindex $tokens $index] ne "library"} {
  error "$model_file is no liberty library"
}
set index 5
set library [list library {} {*}[liberty_group $tokens index]]
if {[attribute $library time_unit] ne "1ps" || [attribute $library capacitive_load_unit] ne {1 fF}} {
  error "$model_file is not in ps and fF"
}

set templates [dict create]
foreach template [children_of $library lu_table_template] {
  set variables {}
  set axes {}
  foreach axis {1 2} {
    if {[attribute $template variable_$axis] ne ""} {
      lappend variables [attribute $template variable_$axis]
      lappend axes [numbers [attribute $template index_$axis]]
    }
  }
  dict set templates [lindex $template 1 0] [dict create variables $variables axes $axes]
}

set cells [lmap cell [children_of $library cell] {
  if {[lindex $cell 1 0] ne $level} continue
  set cell
}]
if {[llength $cells] != 1} {
  error "$model_file has no cell $level"
}
set model_pins [children_of [lindex $cells 0] pin]
foreach bus [children_of [lindex $cells 0] bus] {
  lappend model_pins {*}[children_of $bus pin]
}

# arcs of the model as {pin kind edge} -> table, where kind names the figure it gives
set arcs [dict create]
set clock_port ""
set skipped {}
foreach pin $model_pins {
  set name [lindex $pin 1 0]
  if {[attribute $pin clock] eq "true"} {
    set clock_port $name
  }
  foreach timing [children_of $pin timing] {
    set type [attribute $timing timing_type combinational]
    set early [expr {[attribute $timing sdf_cond] ne ""}]
    switch $type {
      setup_rising { set kinds {rise_constraint {setup rise} fall_constraint {setup fall}} }
      hold_rising { set kinds {rise_constraint {hold rise} fall_constraint {hold fall}} }
      rising_edge {
        set bound [expr {$early ? "output_min" : "output_max"}]
        set kinds [list cell_rise [list $bound rise] cell_fall [list $bound fall]]
      }
      min_clock_tree_path { set kinds {cell_rise {latency_min rise} cell_fall {latency_min fall}} }
      max_clock_tree_path { set kinds {cell_rise {latency_max rise} cell_fall {latency_max fall}} }
      min_pulse_width - minimum_period { continue }
      default {
        lappend skipped "$name $type"
        continue
      }
    }
    foreach {table_name kind} $kinds {
      set tables [children_of $timing $table_name]
      if {[llength $tables] != 1} {
        error "$model_file: $name $type has no $table_name"
      }
      set key [list $name {*}$kind]
      if {[dict exists $arcs $key]} {
        error "$model_file: $name has two $type arcs of one kind"
      }
      dict set arcs $key [read_table [lindex $tables 0]]
    }
  }
}
if {$clock_port eq ""} {
  error "$model_file has no clock pin"
}
puts "model $model_file: [llength $model_pins] pins, [dict size $arcs] tables, clock $clock_port"

# the routed level at the same library corner and constraints as its model
read_cell_libraries $corner
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# the drivers of the constraints are left out, as for the model
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set sdc $work/${level}_model_[string tolower $corner].sdc
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set clock {}
foreach candidate [all_clocks] {
  foreach source [get_property $candidate sources] {
    if {[get_full_name $source] eq $clock_port} {
      lappend clock $candidate
    }
  }
}
if {[llength $clock] != 1} {
  error "no single clock on $clock_port"
}
set period [get_property $clock period]
set edge_time [dict create rise [sta::time_sta_ui [lindex [$clock waveform] 0]] fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]

# port budgets count from the clock port's edge, so that each slack gives a figure of the model
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne $clock_port} {
    lappend data_inputs $port
  }
}
unset_input_delay $data_inputs
set_input_delay 0 -clock $clock $data_inputs

# register clock pins, clock gates aside
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  set gate 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sinks $pin
  }
}
puts "[llength $sinks] register clock pins"

proc property_of {object name} {
  set value [get_property $object $name]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# the measured figure of one arc
proc measure {pin kind edge} {
  global period sinks edge_time
  switch $kind {
    setup {
      set slack [property_of $pin slack_max_$edge]
      return [expr {$slack eq "" ? "" : $period - $slack}]
    }
    hold {
      set slack [property_of $pin slack_min_$edge]
      return [expr {$slack eq "" ? "" : -$slack}]
    }
    output_max {
      return [property_of $pin arrival_max_$edge]
    }
    output_min {
      return [property_of $pin arrival_min_$edge]
    }
    latency_max {
      set values [lsearch -all -inline -not [lmap sink $sinks {property_of $sink arrival_max_$edge}] {}]
      return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] - [dict get $edge_time $edge] : ""}]
    }
    latency_min {
      set values [lsearch -all -inline -not [lmap sink $sinks {property_of $sink arrival_min_$edge}] {}]
      return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] - [dict get $edge_time $edge] : ""}]
    }
  }
}

# the model leaves clock uncertainty to the constraints of the level that instantiates it
set_clock_uncertainty 0 $clock

# the timer derates the model's delay arcs but not its checks, so setup and hold are measured
# with the derates of the constraints and clock-to-output and latency without them
set worst 0.0
set worst_arc ""
set compared 0
set missing {}
set measured [dict create]
foreach pass {checks delays} {
  if {$pass eq "delays"} {
    unset_timing_derate
  }
  foreach point [split $::env(MODEL_POINTS)] {
    lassign [split $point /] slew load
    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]
    puts "$pass at $slew ps and $load fF"
    report_checks -path_delay min_max -digits 2 -format end

    set inputs [dict create related_pin_transition $slew constrained_pin_transition $slew \
      input_net_transition $slew total_output_net_capacitance $load]
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      if {$name eq $clock_port} {
        set kinds {latency_min latency_max}
      } elseif {[get_property $port direction] eq "input"} {
        set kinds {setup hold}
      } else {
        set kinds {output_min output_max}
      }
      if {($pass eq "checks") != ([lindex $kinds 0] eq "setup")} {
        continue
      }
      foreach kind $kinds {
        foreach edge {rise fall} {
          set key [list $name $kind $edge]
          set value [measure $pin $kind $edge]
          if {$value eq ""} {
            continue
          }
          dict set measured $point $key 1
          if {![dict exists $arcs $key]} {
            lappend missing "$key (level [format %.1f $value] ps)"
            continue
          }
          set modelled [lookup [dict get $arcs $key] $inputs]
          set difference [expr {$modelled - $value}]
          puts [format "arc %-24s %-11s %-4s slew %5.1f load %6.2f  model %8.2f  level %8.2f  diff %7.2f" \
            $name $kind $edge $slew $load $modelled $value $difference]
          incr compared
          if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_arc "$kind $edge of $name at $slew ps, $load fF"
          }
        }
      }
    }
  }
}
foreach point [split $::env(MODEL_POINTS)] {
  foreach key [dict keys $arcs] {
    if {![dict exists $measured $point $key]} {
      lappend missing "$key (model only)"
    }
  }
}

foreach item [lrange $missing 0 19] {
  puts "unmatched: $item"
}
set verdict [expr {abs($worst) <= $limit && [llength $missing] == 0 && [llength $skipped] == 0 ? "PASS" : "FAIL"}]
set line [format "%s model_correlation: %s %s worst %+.1f ps (%s) over %d figures, limit %g ps" \
  $verdict $level $corner $worst $worst_arc $compared $limit]
if {[llength $missing]} {
  append line ", [llength $missing] figures in one view only"
}
if {[llength $skipped]} {
  append line ", arcs of unchecked type ([join [lrange $skipped 0 2] {, }])"
}
puts $line
