# Top clock trees, then setup and hold repair on propagated clocks
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/3_place.odb

# Repair may take SLVT cells at the top, where the head's arbiters and the
# spine's long wires miss the period with LVT alone.
allow_slvt

set sdc_mode func
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Trees
# clk_core enters at the middle of the west edge. The tree is rooted at the
# spine's centre, so that no vault is favoured, and balances the top's own
# registers against each vault's insertion delay, which its timing model
# gives at its clock pin. The link slices' gates are balanced against the
# free branches, and the tree may size them.
unset_dont_use {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -max_skew 30 -max_sink_slew 60 \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency

# Repair
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement

# Timing at the slow corner, propagated clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area

global_connect
write_db $::env(RUN_DIR)/4_cts.odb
