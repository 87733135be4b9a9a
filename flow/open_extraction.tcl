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

# Reference register of the port budgets
# With REFERENCE_CORNER set, the session times the layout on this
# extraction at that corner alone, with the top's functional-mode SDC as the
# sign-off command reads it, and writes to REFERENCE_FILE the register
# whose clock pin the SDC's helper takes for clk_core's budgets. The
# place-and-route tool's timing of the same layout and SPEF put the
# registers' arrivals up to 0.09 ps from OpenROAD's, and many registers lie
# within a hundredth of a picosecond of the mean, so the pick is made here.
# The SDC is read before the tree counts, where the helper returns at once,
# and port_reference_pick finds its register; with REFERENCE_CHECK set, the
# SDC is read again with the tree, and the helper's own pick must agree.
if {[info exists ::env(REFERENCE_CORNER)]} {
  set corner $::env(REFERENCE_CORNER)
  set lib_dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  foreach sram {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} {
    read_liberty $lib_dir/$sram.lib
  }
  read_liberty $::env(VAULT_VIEWS)/vault_$corner.lib
  read_spef $::env(EXTRACT_SPEF)
  set ::clock_tree_built 0
  read_sdc $::env(PROJECT)/constraints/honeybee_func.sdc
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  source $::env(PROJECT)/flow/port_reference.tcl
  lassign [port_reference_pick clk_core] name mean gap
  puts [format "port reference at %s: %s, mean arrival %.4f ps, %.4f ps from it" $corner $name $mean $gap]
  if {[info exists ::env(REFERENCE_CHECK)]} {
    array unset ::clock_arrival::chosen
    read_sdc $::env(PROJECT)/constraints/honeybee_func.sdc
    set chosen [lsort [array names ::clock_arrival::chosen clk_core,*]]
    if {[llength $chosen] != 1} {
      error "port reference: the SDC's helper picked [llength $chosen] registers for clk_core"
    }
    set helper [get_full_name $::clock_arrival::chosen([lindex $chosen 0])]
    if {$helper ne $name} {
      error "port reference: the SDC's helper picks $helper, port_reference_pick $name"
    }
    puts "port reference: the SDC's helper picks the same register"
  }
  set file [open $::env(REFERENCE_FILE) w]
  puts $file $name
  close $file
}
