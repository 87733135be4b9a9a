# Top finish: fillers, checks and the final database, DEF and netlist
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/5_timing.odb

# Dangling buffers
# Repair leaves a few chains of buffers whose driver it took away (seven at
# the first routed top). They are removed, with their nets and wires, from
# the input end on.
set block [ord::get_db_block]
set removed 0
while {1} {
  set dangling {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || ([$input getFirstOutput] eq "NULL" && [llength [$input getBTerms]] == 0)} {
      lappend dangling $inst
    }
  }
  if {![llength $dangling]} {
    break
  }
  foreach inst $dangling {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
      odb::dbNet_destroy $input
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "dangling buffers removed: $removed"

# Fillers
# Decap cells take the wide gaps. With the two narrow fillers alone the top
# held 3.2 million filler instances, and its database grew past 1 GB.
set fillers {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement

# Routing checks
check_antennas
check_routes $::env(RUN_DIR)/final_drc.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(RUN_DIR)/6_final.odb
write_def $::env(RUN_DIR)/6_final.def
# The netlist leaves out the taps and fillers, which have no signal pins.
# They have no Liberty view, so the list names their masters.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(RUN_DIR)/6_final.v

# Timing on extracted wires, slow corner
# The parasitics come from OpenROAD's extraction of the DEF, as sign-off's
# do, and serve the project's flat timing and clock checks and the
# hand-off. The port budgets count from the register that the SDC's helper
# picks in that OpenROAD session, as in the timing ECO; here the helper's
# own pick is taken as well, and the stage stops unless the two agree.
set sdc_mode func
set ::clock_tree_built 1
set ::env(EXTRACT_DEF) $::env(RUN_DIR)/6_final.def
set ::env(EXTRACT_SPEF) $::env(RUN_DIR)/6_final.spef
set ::env(REFERENCE_CORNER) SS
set ::env(REFERENCE_FILE) $::env(RUN_DIR)/6_final.reference
set ::env(REFERENCE_CHECK) 1
exec openroad -no_splash -threads 1 -exit $::env(PROJECT)/flow/open_extraction.tcl \
  > $::env(RUN_DIR)/6_final.extraction.log 2>@1
read_spef $::env(RUN_DIR)/6_final.spef
set file [open $::env(RUN_DIR)/6_final.reference]
set ::port_reference [string trim [read $file]]
close $file
puts "port budgets count from $::port_reference"
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_design_area
