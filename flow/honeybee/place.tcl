# Top placement: global, scan chains, port buffers, electrical repair, detailed
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/2_pdn.odb

set sdc_mode func
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
source $platform/setRC.tcl
# The platform's clock wire value (51 ohm/um) is far above M5's, where the tree runs.
set_wire_rc -clock -layer M5

# Global placement
# The target density follows the cells' share of the free rows, with room for
# the tree, hold buffers and repair.
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set row_area 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY]}]
}
set density [expr {min(0.75, $cell_area / double($row_area) + 0.15)}]
puts [format "cells %.0f um2, rows %.0f um2, density %.2f" \
  [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}] $density]
global_placement -timing_driven -density $density

# Scan chains
# The top's segment of chain k runs from scan_in[k] into vault 0's chain k,
# which the RTL strings through the vaults to scan_out[k].
source $::env(PROJECT)/flow/scan.tcl
set tails {}
set first_vault [[ord::get_db_block] findInst u_vault0]
for {set k 0} {$k < 8} {incr k} {
  lappend tails [list sinks [list [$first_vault findITerm scan_in\[$k\]]]]
}
stitch_scan_chains $tails

# Port buffers and repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area

# Scan and repair cells join the supply nets
global_connect

write_db $::env(RUN_DIR)/3_place.odb
write_def $::env(RUN_DIR)/3_place.def
write_verilog $::env(RUN_DIR)/3_place.v
