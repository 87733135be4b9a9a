# Top routing ECO: the nets at the router's last violations are routed again,
# and SLVT cells with slack to spare go back to LVT
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/5_route.odb
allow_slvt

# Nets at violations
# The router stops when its violations sit at fixed shapes, such as the
# request buffers' pins, and leaves a few dozen. Those nets lose their wires
# and are routed again around what is there now.
set block [ord::get_db_block]
set names {}
set report [open $::env(RUN_DIR)/route_drc.rpt]
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    lappend names $name
  }
}
close $report
set names [lsort -unique $names]
puts "nets at violations: [llength $names]"

if {[llength $names]} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(RUN_DIR)/eco_drc.rpt -droute_time_limit 1200
  finish_route
}

# SLVT share
# Repair at the tree and on global routes took SLVT for about 38% of the
# cells, over the 25% that the specification allows. An SLVT cell whose
# output has 80 ps of setup slack or more takes its LVT twin, which has the
# same footprint, so no wire changes. A cell whose slack then falls under
# 30 ps goes back to SLVT. Global-route estimates read about 40 ps worse
# than extraction here, which adds to the margin.
proc standard_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    set inst
  }
}
proc slvt_share {} {
  set cells [standard_cells]
  set slvt [llength [lsearch -all -glob [lmap inst $cells { [$inst getMaster] getName }] *_SL]]
  return [format "%d SLVT of %d cells (%.1f%%)" $slvt [llength $cells] [expr {100.0 * $slvt / [llength $cells]}]]
}
proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -global_routing
puts "before: [slvt_share]"
report_worst_slack -max -digits 1
report_tns -digits 1

set db [ord::get_db]
set swapped {}
foreach inst [standard_cells] {
  set master [[$inst getMaster] getName]
  if {[string match *_SL $master] && [output_slack $inst] >= 80.0} {
    $inst swapMaster [$db findMaster "[string range $master 0 end-2]L"]
    lappend swapped $inst
  }
}
estimate_parasitics -global_routing
set back 0
foreach inst $swapped {
  if {[output_slack $inst] < 30.0} {
    set master [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster "[string range $master 0 end-1]SL"]
    incr back
  }
}
puts "LVT for [llength $swapped] SLVT cells, $back of them back to SLVT"
puts "after: [slvt_share]"
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RUN_DIR)/5_eco.odb
