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

# Port budgets
# The budgets count from the register nearest the mean clock arrival, which
# the SDC picks as it is read. Many registers lie within a picosecond of the
# mean, and the pick decides how much of its clock path a port register
# shares with it, whose pessimism the timer removes: on run 35 one hold
# buffer moved the pick from a head register to one in the spine, and the
# link outputs went from +3.4 to -29.2 ps. The sign-off command, on its own
# extraction, may pick any of them. The ECO therefore counts the budgets
# from the register furthest east among those within 3 ps of the mean,
# which shares the least of the tree with the head's port registers, and
# names it to the SDC in port_reference.
proc pick_port_reference {} {
  unset -nocomplain ::port_reference
  read_sdc $::env(PROJECT)/constraints/honeybee.sdc
  set_propagated_clock [all_clocks]
  set mean [mean_clock_arrival clk_core]
  set block [ord::get_db_block]
  set east ""
  foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    if {abs($arrival - $mean) > 3.0} {
      continue
    }
    set name [get_full_name $pin]
    set x [lindex [[$block findITerm $name] getAvgXY] 1]
    if {$east eq "" || $x > $east_x} {
      set east $name
      set east_x $x
    }
  }
  puts [format "port budgets count from %s, mean arrival %.1f ps" $east $mean]
  set ::port_reference $east
  read_sdc $::env(PROJECT)/constraints/honeybee.sdc
  set_propagated_clock [all_clocks]
}

# Extraction
# The router's own extraction read the wires of run 34's scan input into
# vault 0 7 ps faster than the sign-off command's, and their edges at the
# vault's pin sharper, so the flow found +8.0 ps where sign-off found a
# miss. The setup stage therefore extracts in OpenROAD from the layout's
# DEF, as sign-off does, at about two minutes a round. The hold stages keep
# the router's extraction, on which hold read 4 ps worse than sign-off's.
set open_extraction 0
proc extract {name} {
  set spef $::env(RUN_DIR)/$name.spef
  if {$::open_extraction} {
    write_def $::env(RUN_DIR)/$name.def
    set ::env(EXTRACT_DEF) $::env(RUN_DIR)/$name.def
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_splash -threads 1 -exit $::env(PROJECT)/flow/open_extraction.tcl \
      > $::env(RUN_DIR)/$name.extraction.log 2>@1
    file delete $::env(RUN_DIR)/$name.def
  } else {
    extract_wires $::platform/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  pick_port_reference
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
