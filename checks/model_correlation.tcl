set level $::env(LEVEL)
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

# arcs of the model as {pin kind edge clock port} -> table, where kind names the figure it gives
set arcs [dict create]
set clock_ports {}
set skipped {}
set pin_loads [dict create]
foreach pin $model_pins {
  set name [lindex $pin 1 0]
  dict set pin_loads $name [attribute $pin capacitance 0]
  if {[attribute $pin clock] eq "true"} {
    lappend clock_ports $name
  }
  foreach timing [children_of $pin timing] {
    set type [attribute $timing timing_type combinational]
    set early [expr {[attribute $timing sdf_cond] ne ""}]
    set related [attribute $timing related_pin $name]
    switch $type {
      setup_rising { set kinds {rise_constraint {setup rise} fall_constraint {setup fall}} }
      hold_rising { set kinds {rise_constraint {hold rise} fall_constraint {hold fall}} }
      rising_edge {
        set bound [expr {$early ? "output_min" : "output_max"}]
        set kinds [list cell_rise [list $bound rise] cell_fall [list $bound fall]]
      }
      combinational {
        set bound [expr {$early ? "through_min" : "through_max"}]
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
      set key [list $name {*}$kind $related]
      if {[dict exists $arcs $key]} {
        error "$model_file: $name has two $type arcs of one kind on $related"
      }
      dict set arcs $key [read_table [lindex $tables 0]]
    }
  }
}
if {[llength $clock_ports] == 0} {
  error "$model_file has no clock pin"
}
puts "model $model_file: [llength $model_pins] pins, [dict size $arcs] tables, clocks $clock_ports"

# the drivers of the constraints are left out, as for the model. the check sets port delays of its
# own, so the budgets and the procedure that resolves them at the mean clock arrival stay out too.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set sdc $work/${level}_model_[string tolower $corner].sdc
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_input_delay|set_output_delay|source\s+\S*/sdc\.tcl)}] "\n"]
close $channel
proc at_mean_arrival {clock} {
  list -clock $clock
}

# the routed level at the corner of its model, the macro flat with its tiles' netlists and parasitics
if {$level eq "mti_top"} {
  set ::env(SDC_FILES) $sdc
  source checks/flat_design.tcl
  proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach tile $::tiles {
      read_spef -path [string map {[ \\[ ] \\]} [get_full_name $tile]] $::env(TILE_SPEF)
    }
  }
} else {
  proc read_parasitics {} {
    read_spef $::env(TILE_SPEF)
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]
    }
  }
  read_verilog $::env(TILE_NETLIST)
  link_design $level
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

set clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] in $clock_ports} {
      dict set clocks [get_full_name $source] $clock
    }
  }
}
foreach port $clock_ports {
  if {![dict exists $clocks $port]} {
    error "no clock on $port"
  }
}

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
dict for {clock_port clock} $clocks {
  set_output_delay 0 -clock $clock -add_delay $outputs
}

# between searches the inputs wait on a clock of their own, so that no search takes them for a
# launch of a real clock. removing their delays instead crashed OpenSTA in the next search.
create_clock -name model_inputs -period 1000
set_input_delay 0 -clock model_inputs $data_inputs

# register clock pins of each clock, clock gates and macros aside
set sinks [dict create]
dict for {port clock} $clocks {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[get_property $instance is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  dict set sinks $port $pins
  puts "$port: [llength $pins] register clock pins"
}

# a path search costs about as much from many ports as from one, so the inputs are searched in
# groups whose ports reach no endpoint in common, and each endpoint's worst path then belongs to one port
set fanouts {}
foreach port $data_inputs {
  set endpoints [get_fanout -from $port -endpoints_only -flat]
  lappend fanouts [list $port [llength $endpoints] $endpoints]
}
set groups {}
set reached {}
foreach entry [lsort -integer -decreasing -index 1 $fanouts] {
  lassign $entry port count endpoints
  set chosen -1
  for {set index 0} {$index < [llength $groups] && $chosen < 0} {incr index} {
    set taken [lindex $reached $index]
    set clash 0
    foreach endpoint $endpoints {
      if {[dict exists $taken $endpoint]} {
        set clash 1
        break
      }
    }
    if {!$clash} {
      set chosen $index
    }
  }
  if {$chosen < 0} {
    lappend groups {}
    lappend reached [dict create]
    set chosen [expr {[llength $groups] - 1}]
  }
  lset groups $chosen [concat [lindex $groups $chosen] [list $port]]
  set taken [lindex $reached $chosen]
  lset reached $chosen {}
  foreach endpoint $endpoints {
    dict set taken $endpoint 1
  }
  lset reached $chosen $taken
}
unset reached fanouts
set searched [dict create]
puts "[llength $data_inputs] inputs in [llength $groups] groups"

proc property_of {object name} {
  set value [get_property $object $name]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# a check arc of the model holds the data arrival less the capture clock's latency plus the
# register's own setup, or the latency less the arrival plus its hold, without the clock
# uncertainty and the cycles of an exception, which stay with the instantiating level. inputs are
# timed against one clock at a time, so that no crossing's exception stands in for a check.
proc measure_checks {} {
  global clocks data_inputs groups searched
  set measured [dict create]
  dict for {clock_port clock} $clocks {
    set_input_delay 0 -clock $clock $data_inputs
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      foreach edge {rise fall} {
        # a group that reached no register of this clock at the first point reaches none at the others
        set reach [list $clock_port $index $edge]
        if {[dict exists $searched $reach] && ![dict get $searched $reach]} {
          continue
        }
        set found 0
        foreach path_end [find_timing_paths -${edge}_from $group -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
          if {!([$path_end is_check] || [$path_end is_gated_clock] || [$path_end is_path_delay])} {
            continue
          }
          if {[$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne [get_name $clock]} {
            continue
          }
          set found 1
          set arrival [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          if {[$path_end min_max] eq "max"} {
            set kind setup
            set value [expr {($arrival - $latency + $margin) * 1e12}]
          } else {
            set kind hold
            set value [expr {($latency - $arrival + $margin) * 1e12}]
          }
          set key [list [get_full_name [[[$path_end path] start_path] pin]] $kind $edge $clock_port]
          if {![dict exists $measured $key] || $value > [dict get $measured $key]} {
            dict set measured $key $value
          }
        }
        dict set searched $reach $found
      }
    }
    set_input_delay 0 -clock model_inputs $data_inputs
  }
  return $measured
}

proc property_of {object name} {
  set value [get_property $object $name]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# clock-to-output by the clock that launches it, from the earliest and latest path against an
# output delay on the same clock. an output whose setup is a false path has no latest path, and
# takes its latest arrival where one clock alone launches it.
proc measure_outputs {} {
  global clocks outputs
  set measured [dict create]
  set launched [dict create]
  dict for {clock_port clock} $clocks {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -from $clock -${edge}_to $outputs -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
        if {[$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne [get_name $clock]} {
          continue
        }
        set name [get_full_name [$path_end pin]]
        set kind [expr {[$path_end min_max] eq "max" ? "output_max" : "output_min"}]
        dict set measured [list $name $kind $edge $clock_port] [expr {[$path_end data_arrival_time] * 1e12}]
        dict set launched $name $clock_port 1
      }
    }
  }
  dict for {name clock_ports} $launched {
    if {[dict size $clock_ports] != 1} {
      continue
    }
    set clock_port [lindex [dict keys $clock_ports] 0]
    foreach edge {rise fall} {
      set value [property_of [sta::get_port_pin [get_ports $name]] arrival_max_$edge]
      if {$value ne "" && ![dict exists $measured [list $name output_max $edge $clock_port]]} {
        dict set measured [list $name output_max $edge $clock_port] $value
      }
    }
  }
  return $measured
}

# delays from an input to an output, for each pair that a search from all inputs finds
proc measure_through {} {
  global clocks data_inputs outputs
  set measured [dict create]
  set input_names [lmap port $data_inputs {get_full_name $port}]
  set clock [lindex [dict values $clocks] 0]
  set_input_delay 0 -clock $clock $data_inputs
  set ends {}
  foreach path_end [find_timing_paths -from $data_inputs -to $outputs -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
    lappend ends [get_full_name [$path_end pin]]
  }
  foreach name [lsort -unique $ends] {
    set port [get_ports $name]
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {[get_full_name $start] ni $input_names} {
        continue
      }
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -from $start -${edge}_to $port -path_delay min_max -endpoint_path_count 1] {
          set kind [expr {[$path_end min_max] eq "max" ? "through_max" : "through_min"}]
          dict set measured [list $name $kind $edge [get_full_name $start]] [expr {[$path_end data_arrival_time] * 1e12}]
        }
      }
    }
  }
  set_input_delay 0 -clock model_inputs $data_inputs
  return $measured
}

proc measure_latency {} {
  global clocks sinks
  set measured [dict create]
  dict for {clock_port clock} $clocks {
    set edge_time [dict create rise [sta::time_sta_ui [lindex [$clock waveform] 0]] fall [sta::time_sta_ui [lindex [$clock waveform] 1]]]
    foreach edge {rise fall} {
      foreach {kind bound function} {latency_max max max latency_min min min} {
        set values [lsearch -all -inline -not [lmap sink [dict get $sinks $clock_port] {property_of $sink arrival_${bound}_$edge}] {}]
        if {[llength $values]} {
          dict set measured [list $clock_port $kind $edge $clock_port] [expr {[tcl::mathfunc::$function {*}$values] - [dict get $edge_time $edge]}]
        }
      }
    }
  }
  return $measured
}

# the timer derates the model's delay arcs but not its checks, so setup and hold are measured
# with the derates of the constraints and clock-to-output and latency without them
set worst 0.0
set worst_arc ""
set compared 0
set missing {}
set points [split $::env(MODEL_POINTS)]
set timed_load [lindex [split [lindex $points end] /] 1]
set_load $timed_load $outputs
foreach pass {checks delays} {
  if {$pass eq "delays"} {
    unset_timing_derate
    set points [lreverse $points]
  }
  foreach point $points {
    lassign [split $point /] slew load
    set_input_transition $slew [all_inputs]
    puts "$pass at $slew ps and $load fF"

    # the timer keeps the delays of a lighter load than it has timed until the parasitics are read
    # again. the checks do not depend on the load, so only clock-to-output and latency need it.
    if {$pass eq "delays" && $load != $timed_load} {
      set_load $load $outputs
      read_parasitics
      set timed_load $load
    }
    set inputs [dict create related_pin_transition $slew constrained_pin_transition $slew \
      input_net_transition $slew total_output_net_capacitance $load]

    if {$pass eq "checks"} {
      set measured [measure_checks]
      set kinds {setup hold}
    } else {
      set measured [dict merge [measure_outputs] [measure_through] [measure_latency]]
      set kinds {output_max output_min through_max through_min latency_max latency_min}
    }
    dict for {key value} $measured {
      if {![dict exists $arcs $key]} {
        lappend missing "$key (level [format %.1f $value] ps)"
        continue
      }
      # a timer adds the output pin's own capacitance to the load of the net outside
      dict set inputs total_output_net_capacitance [expr {$load + [dict get $pin_loads [lindex $key 0]]}]
      set modelled [lookup [dict get $arcs $key] $inputs]
      set difference [expr {$modelled - $value}]
      lassign $key name kind edge clock_port
      puts [format "arc %-24s %-11s %-4s %-10s slew %5.1f load %6.2f  model %8.2f  level %8.2f  diff %7.2f" \
        $name $kind $edge $clock_port $slew $load $modelled $value $difference]
      incr compared
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_arc "$kind $edge of $name on $clock_port at $slew ps, $load fF"
      }
    }
    dict for {key table} $arcs {
      if {[lindex $key 1] in $kinds && ![dict exists $measured $key]} {
        lappend missing "$key (model only)"
      }
    }
  }
}

foreach item [lrange $missing 0 19] {
  puts "unmatched: $item"
}
set verdict [expr {abs($worst) <= $limit && [llength $missing] == 0 && [llength $skipped] == 0 && $compared > 0 ? "PASS" : "FAIL"}]
set line [format "%s model_correlation: %s %s worst %+.1f ps (%s) over %d figures, limit %g ps" \
  $verdict $level $corner $worst $worst_arc $compared $limit]
if {[llength $missing]} {
  append line ", [llength $missing] figures in one view only"
}
if {[llength $skipped]} {
  append line ", arcs of unchecked type ([join [lrange $skipped 0 2] {, }])"
}
puts $line
