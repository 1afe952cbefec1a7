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

# design
foreach file $::env(SYNTH_SOURCES) {
  read_rtl -library_file $file
}
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_MAPPED)

# registers stay one to one with the source, so that sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_REBUILD) ne ""} {
  set_design_rules -rebuild $::env(SYNTH_REBUILD)
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_stat.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
