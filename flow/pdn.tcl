source $::env(FLOW_DIR)/common.tcl
open_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -snap_to_grid
}
add_pdn_connect -grid core -layers {M1 M2}
foreach {lower upper cut_pitch} $strap_connects {
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# blocks and SRAMs join the straps above them. a macro grid may carry straps of its own, joined to
# the core grid's layer above them, and then ends at the macro's edge, so that the core straps still
# reach the rails beside it.
if {![info exists macro_straps]} {
  set macro_straps {}
}
set strapped_grids [lmap {name layer width spacing pitch offset upper} $macro_straps {set name}]
foreach {name cells lower upper} $macro_grids {
  set halo [expr {$name in $strapped_grids ? 0.0 : $macro_halo}]
  define_pdn_grid -macro -name $name -cells $cells -voltage_domains CORE -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid $name -layers [list $lower $upper]
}
foreach {name layer width spacing pitch offset upper} $macro_straps {
  add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid $name -layers [list $layer $upper]
}

pdngen

report_stage 2_pdn
save_stage 2_pdn
