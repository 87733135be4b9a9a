# Timing ECO of the routed top: the session's design, constraints and the
# procedures that both of its stages use. Each stage loads one corner, as
# sign-off does: with two loaded, the port budgets took another reference
# register and the link ports' slack moved by about 10 ps.
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/$::env(ECO_INPUT).odb
allow_slvt

set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read, so it is read again on each extraction.
proc extract {name} {
  extract_wires $::platform/rcx_patterns.rules
  write_spef $::env(RUN_DIR)/$name.spef
  read_spef $::env(RUN_DIR)/$name.spef
  read_sdc $::env(PROJECT)/constraints/honeybee.sdc
  set_propagated_clock [all_clocks]
}

# Fill as the finish stage lays it. Slack is judged with the fill in, as
# on the final layout, and the fill comes out wherever cells are added.
set fillers {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
proc fill {} {
  filler_placement $::fillers
  global_connect
}
proc unfill {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc report_slack {label} {
  puts $label
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# New cells placed and routed
# Cells that were not in the list of names taken before the edit are
# legalized alone, with every other cell locked, and every signal or clock
# net on their pins is routed again from the global route that the caller
# started.
proc place_and_route_new {before_names drc_report {extra_nets {}}} {
  set block [ord::get_db_block]
  foreach name $before_names {
    set before($name) 1
  }
  set new_cells {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
      lappend new_cells [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  set names {}
  foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend names [$net getName]
      }
    }
  }
  set names [lsort -unique [concat $names $extra_nets]]
  route_again $names $drc_report
  return [list [llength $new_cells] [llength $names]]
}

# Nets routed again
# The named nets lose their wires and are routed again, closing the global
# route that the caller started.
proc route_again {names drc_report} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_details $drc_report 20
}

proc instance_names {} {
  lmap inst [[ord::get_db_block] getInsts] {$inst getName}
}

# A buffer's delay at the loaded corner: the larger of its rise and fall
# delays on the early paths, or nothing where the buffer is not timed
proc buffer_delay {name} {
  set delay ""
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    if {![string is double -strict $in] || ![string is double -strict $out]} {
      return ""
    }
    if {$delay eq "" || $out - $in > $delay} {
      set delay [expr {$out - $in}]
    }
  }
  return $delay
}
