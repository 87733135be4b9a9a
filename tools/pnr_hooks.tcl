# Place-and-route steps whose commands or options are laypnr's own. The
# flow's scripts call these procedures; flow/kit.tcl sources this file when
# PNR_HOOKS names it, as tools.mk does.

# Extraction goes on past a short or an open, which the routed top can
# still have ahead of its ECO rounds.
proc extract_wires {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# Detailed routing with a time limit, then the router's own clean-up of the
# markers that it leaves.
proc route_details {drc_report {minutes 0}} {
  if {$minutes > 0} {
    detailed_route -output_drc $drc_report -droute_time_limit [expr {$minutes * 60}]
  } else {
    detailed_route -output_drc $drc_report
  }
  finish_route
}

# A check of the routed design's rules that changes nothing
proc check_routes {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

# The tree builder's skew and sink slew targets, in ps
proc tree_targets {skew slew} {
  list -max_skew $skew -max_sink_slew $slew
}

# A tree built from its sinks alone (-no_timing). By default the tree
# builder also times the data paths while it builds; on the top with the
# vault views of the 750 ps spine budget that delayed the vault pins, and
# with them the whole clk_core tree, by about 180 ps.
proc tree_untimed {} {
  list -no_timing
}

# The area that repair may spend for a period's worth of slack, in percent
proc repair_area_price {percent} {
  set_opt_config -area_per_period $percent -close_reachable 1
}

# Hold repair on the routed design, on extracted wires: rounds of delay
# cells at the ends under the margin, routed and extracted again, and a
# round that loses is taken back. Setup is repaired as well where it fails.
# Ends that meet the margin get nothing more: without -hold_missed_only the
# vault's ten ends under it took 907 buffers.
proc repair_routed_hold {rules margin minutes} {
  repair_routed_timing -skip_design -hold_margin $margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules -allow_connection_faults] \
    -route_args [list -droute_time_limit [expr {$minutes * 60}]]
  finish_route
}

# Setup repair on the routed design: each round changes cells on the late
# paths, routes their nets again and extracts, and a round that loses is
# taken back. Hold and electrical repair are left to the caller.
proc repair_routed_setup {rules margin minutes} {
  repair_routed_timing -skip_design -skip_hold -setup_margin $margin \
    -extract_args [list -ext_model_file $rules -allow_connection_faults] \
    -route_args [list -droute_time_limit [expr {$minutes * 60}]]
  finish_route
}
