# the top and its tiles as one design at one corner, with each level's parasitics where they exist
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]
  }
}
# the SRAM views are typical only and serve both corners
foreach macro {fakeram_256x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mti_top

set tiles [get_cells -hierarchical -filter "ref_name == mti_tile"]
if {[llength $tiles] == 0} {
  error "no mti_tile instance in $::env(TOP_NETLIST)"
}
set parasitics {}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  lappend parasitics mti_top
}
if {$::env(TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path [string map {[ \\[ ] \\]} [get_full_name $tile]] $::env(TILE_SPEF)
  }
  lappend parasitics mti_tile
}
# the port budgets count from the registers' mean clock arrival once the tree is built, which the
# constraints measure when they are read, so they come after the parasitics
set ::clock_tree_built [expr {$::env(TOP_SPEF) ne ""}]
foreach sdc [split $::env(SDC_FILES)] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "flat design at $corner: [llength $tiles] tiles, parasitics of [expr {[llength $parasitics] ? [join $parasitics {, }] : {no level}}]"
