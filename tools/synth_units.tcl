set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
if {$::env(SYNTH_ALLOW) ne ""} {
  unset_dont_use $::env(SYNTH_ALLOW)
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
source $::env(SYNTH_RC)

# design, with each unit kept as a module of its own
foreach file $::env(SYNTH_SOURCES) {
  read_rtl -library_file $file
}
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
set_keep_hierarchy {*}$::env(SYNTH_UNITS)
read_rtl -top $top {*}$::env(SYNTH_MAPPED)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_REBUILD) ne ""} {
  set_design_rules -rebuild $::env(SYNTH_REBUILD)
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_stat.txt

# cells, flops and clock gates of each unit, read back from the usage report. a unit built in
# variants (unit__hash, unit$1) sums them, each times its instances in the level
set usage [dict create]
set instances [dict create]
set channel [open $out/synth_stat.txt]
foreach line [split [read $channel] "\n"] {
  if {$line eq "=== design hierarchy ==="} {
    break
  } elseif {[regexp {^=== (\S+) ===} $line -> module]} {
    dict set usage $module [dict create cells 0 area 0.0 flops 0 gates 0]
  } elseif {[regexp {^\s+([0-9]+)\s+([0-9.]+)\s+cells$} $line -> count area]} {
    dict set usage $module cells $count
    dict set usage $module area $area
  } elseif {[regexp {^\s+([0-9]+)\s+-\s+(\S+)$} $line -> count child]} {
    dict incr instances $child $count
  } elseif {[regexp {^\s+([0-9]+)\s+[0-9.]+\s+(\S+)$} $line -> count cell]} {
    if {[regexp {^(DFF|SDF)} $cell]} {
      dict set usage $module flops [expr {[dict get $usage $module flops] + $count}]
    } elseif {[string match ICG* $cell]} {
      dict set usage $module gates [expr {[dict get $usage $module gates] + $count}]
    }
  }
}
close $channel

set units [dict create]
set order {}
dict for {module figures} $usage {
  set unit [regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $module ""]
  set copies [expr {[dict exists $instances $module] ? [dict get $instances $module] : 1}]
  if {![dict exists $units $unit]} {
    lappend order $unit
    dict set units $unit [dict create cells 0 area 0.0 flops 0 gates 0]
  }
  foreach figure {cells area flops gates} {
    dict set units $unit $figure [expr {[dict get $units $unit $figure] + $copies * [dict get $figures $figure]}]
  }
}

set channel [open $out/units.txt w]
puts $channel [format "%-20s %8s %10s %7s %6s" unit cells area flops gates]
set total [dict create cells 0 area 0.0 flops 0 gates 0]
foreach unit $order {
  set figures [dict get $units $unit]
  puts $channel [format "%-20s %8d %10.1f %7d %6d" [expr {$unit eq $top ? "$top (own)" : $unit}] \
    [dict get $figures cells] [dict get $figures area] [dict get $figures flops] [dict get $figures gates]]
  foreach figure {cells area flops gates} {
    dict set total $figure [expr {[dict get $total $figure] + [dict get $figures $figure]}]
  }
}
puts $channel [format "%-20s %8d %10.1f %7d %6d" total [dict get $total cells] [dict get $total area] \
  [dict get $total flops] [dict get $total gates]]
close $channel
