# Top routing: global route, repair on its wires, detailed route
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/4_cts.odb

# Repair may take SLVT cells at the top, where the head's arbiters and the
# spine's long wires miss the period with LVT alone.
allow_slvt

set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Global route
# M1 carries the rails and M2 the cell pins, so the lower layers keep more of
# their tracks free than the upper ones.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
# The top's first routes overflowed in the head and the spine; the route
# goes on with what is left, so that the layout reaches sign-off, and the
# congestion report keeps the places.
global_route -congestion_report_file $::env(RUN_DIR)/congestion.rpt -allow_congestion

# Repair on global routes
# The SDC is read again on these wires, so that the port budgets count from
# the register nearest the mean arrival on them.
estimate_parasitics -global_routing
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
set_propagated_clock [all_clocks]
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
route_details $::env(RUN_DIR)/route_drc.rpt 40

write_db $::env(RUN_DIR)/5_route.odb
