# Parasitics of a routed top in OpenROAD, as the sign-off command extracts
# them: the layout from its DEF, the kit's rules, and the kit's via
# resistances, which the technology LEF does not give
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} {
  read_lef $platform/lef/$lef.lef
}
read_lef $::env(VAULT_VIEWS)/vault.lef
read_def $::env(EXTRACT_DEF)

# setRC.tcl gives each via's resistance in kilohms.
set file [open $platform/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
