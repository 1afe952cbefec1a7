# a placed level's DEF as a Verilog netlist, without the cells that have no function
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(EXTRA_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF)

set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist $::env(NETLIST) written from $::env(DEF)"
