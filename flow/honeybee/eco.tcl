# Top routing ECO: electrical repair on extracted wires, the nets at the
# router's last violations routed again, and SLVT cells with slack to spare
# back to LVT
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

# Electrical repair on the routed wires
# Some nets come out of routing much slower than placement estimated them,
# the scan enable's tree and clock gates' enables among them. test_mode is
# held by case analysis, so no repair saw its net at all, and one of its
# wires (279 um behind a BUFx3) reached 734 ps of slew.
# With test_mode's case lifted, the nets that break a slew or capacitance
# limit on extracted parasitics are repaired with every other net held,
# since repair on the whole routed top buffered over 100,000 nets. The nets
# of the cells that repair adds or changes are routed again with those at
# violations.
set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Nets are taken from 85% of the cells' 320 ps slew limit, since sign-off's
# extraction read 337 ps on clock-gate enables that this one read at 292 ps
# (run 32). The limit holds in this session only.
set_max_transition 272 [current_design]

# Two rounds, since the rerouted nets move their neighbours too.
for {set round 1} {$round <= 2} {incr round} {
  unset_case_analysis [get_ports test_mode]
  extract_wires $platform/rcx_patterns.rules
  write_spef $::env(RUN_DIR)/5_route.spef
  read_spef $::env(RUN_DIR)/5_route.spef
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set failing {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        lappend failing [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  set failing [lsort -unique $failing]
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [lsearch -exact -sorted $failing [$net getName]] < 0 && ![$net isDoNotTouch]} {
      lappend held [$net getName]
    }
  }
  puts "round $round: nets over a slew or capacitance limit: [llength $failing]"
  if {![llength $failing] && ![llength $names]} {
    set_case_analysis 0 [get_ports test_mode]
    break
  }

  # Repair works on global-route parasitics, which read these nets faster
  # than extraction does, hence the margins.
  global_route -start_incremental
  estimate_parasitics -global_routing
  array unset placed
  foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set_dont_touch [get_nets $held]
  repair_design -slew_margin 50 -cap_margin 20
  unset_dont_touch [get_nets $held]
  set_case_analysis 0 [get_ports test_mode]
  detailed_placement
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && $placed($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend names [$net getName]
      }
    }
  }
  set names [lsort -unique $names]
  puts "cells new, moved or resized: $changed; nets routed again: [llength $names]"

  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_details $::env(RUN_DIR)/eco_drc.rpt 20
  set names {}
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
