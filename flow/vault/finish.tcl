# Vault finish: fillers, checks and the final database, DEF and netlist
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/5_route.odb

# Fillers
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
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
set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/vault.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RUN_DIR)/6_final.spef
read_spef $::env(RUN_DIR)/6_final.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_design_area
