# Vault routing: global route, repair on its wires, detailed route
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/4_cts.odb

set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/vault.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Global route
# M1 carries the rails and M2 the cell pins, so the lower layers keep more of
# their tracks free than the upper ones.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_report_file $::env(RUN_DIR)/congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -setup -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Detailed route
route_details $::env(RUN_DIR)/route_drc.rpt

# Hold on extracted wires
# The repair above holds 10 ps on global-route estimates, and the routed
# vault of run 30V ended with +3.7 ps on its own extraction and 0.3 ps
# short in sign-off. Ends under 10 ps on the extraction get delay cells,
# 15 of them at FF on that layout.
repair_routed_hold $platform/rcx_patterns.rules 10 20

write_db $::env(RUN_DIR)/5_route.odb
