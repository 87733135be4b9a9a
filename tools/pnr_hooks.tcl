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

# The area that repair may spend for a period's worth of slack, in percent
proc repair_area_price {percent} {
  set_opt_config -area_per_period $percent -close_reachable 1
}
