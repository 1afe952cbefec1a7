set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/$level.cfg.tcl

proc read_cell_libraries {corner} {
  foreach vt $::vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]
    }
  }
  foreach macro $::macro_masters {
    read_liberty $::platform/lib/NLDM/$macro.lib
  }
  foreach block $::block_masters {
    read_liberty $::env(BLOCK_VIEW_DIR)/${block}_[string tolower $corner].lib
  }
}

proc read_physical_libraries {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_list {
    read_lef $::platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform/lef/$macro.lef
  }
  foreach block $::block_masters {
    read_lef $::env(BLOCK_VIEW_DIR)/$block.lef
  }
}

# the messages of the constraints are kept for the checks after global placement
proc read_constraints {} {
  utl::redirectStringBegin
  read_sdc $::env(SDC_FILE)
  set ::sdc_messages [utl::redirectStringEnd]
  puts -nonewline $::sdc_messages
  source $::platform/setRC.tcl
}

proc open_stage {name} {
  read_db $::build/$name.odb
  read_cell_libraries SS
  read_constraints
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# one line of figures per stage, collected into the run table
proc report_stage {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isCore] == 0} {
      continue
    }
    set master_name [$master getName]
    if {[string match TAPCELL* $master_name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $master_name]} {
      incr slvt
    }
    if {[string match DFF* $master_name]} {
      incr flops
    }
    if {[string match SDF* $master_name]} {
      incr scan_flops
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set figures [dict create stage $name cells $cells cell_area [format %.1f $cell_area] \
    utilization [format %.1f $utilization] slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
    flops $flops scan_flops $scan_flops]
  if {[llength [all_clocks]] > 0 && [info exists ::timed] && $::timed} {
    dict set figures wns [format %.1f [sta::worst_slack -max]]
    dict set figures tns [format %.1f [sta::total_negative_slack -max]]
    dict set figures hold [format %.1f [sta::worst_slack -min]]
  }
  set channel [open $::build/$name.figures w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
  puts "figures $name: $figures"
}
