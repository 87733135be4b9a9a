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
# the SDC's helper picks as the SDC is read. Many registers lie within a
# picosecond of the mean, and the pick decides how much of its clock path a
# port register shares with it, whose pessimism the timer removes: on run
# 35 one hold buffer moved the pick from a head register to one in the
# spine, and the link outputs went from +3.4 to -29.2 ps. The place-and-route
# tool's branch of the helper picks from another set of registers than the
# sign-off command's (run 34: a register 6.1 ps later), and its timing puts
# the registers' arrivals up to 0.09 ps from OpenROAD's. Each extraction
# therefore has OpenROAD read the layout's DEF, its extraction and the SDC
# at the stage's corner, as sign-off reads them, and find the register that
# the helper picks there (flow/open_extraction.tcl), which is named to the
# SDC in port_reference, so that every round counts each port budget from
# the register that sign-off counts from on the same layout.
proc pick_port_reference {file} {
  set channel [open $file]
  set name [string trim [read $channel]]
  close $channel
  if {[llength [get_pins -quiet $name]] != 1} {
    error "port reference: no clock pin $name in the session"
  }
  set ::port_reference $name
  read_sdc $::env(PROJECT)/constraints/honeybee.sdc
  set_propagated_clock [all_clocks]
  puts [format "port budgets count from %s, arrival %.1f ps" $name \
    [expr {([get_property [get_pins $name] arrival_min_rise] + [get_property [get_pins $name] arrival_max_rise]) / 2.0}]]
}

# Extraction
# The router's own extraction read the wires of run 34's scan input into
# vault 0 7 ps faster than the sign-off command's, and their edges at the
# vault's pin sharper, so the flow found +8.0 ps where sign-off found a
# miss. Each round therefore extracts in OpenROAD from the layout's DEF, as
# sign-off does, at about two minutes a round, and takes the reference
# register from that session. The setup stage times on that extraction;
# the hold stages keep the router's, on which hold read 4 ps worse than
# sign-off's.
set open_extraction 0
proc extract {name} {
  set spef $::env(RUN_DIR)/$name.spef
  set open_spef $::env(RUN_DIR)/$name.open.spef
  set reference $::env(RUN_DIR)/$name.reference
  write_def $::env(RUN_DIR)/$name.def
  set ::env(EXTRACT_DEF) $::env(RUN_DIR)/$name.def
  set ::env(EXTRACT_SPEF) $open_spef
  set ::env(REFERENCE_CORNER) $::corner
  set ::env(REFERENCE_FILE) $reference
  exec openroad -no_splash -threads 1 -exit $::env(PROJECT)/flow/open_extraction.tcl \
    > $::env(RUN_DIR)/$name.extraction.log 2>@1
  unset ::env(REFERENCE_CORNER) ::env(REFERENCE_FILE)
  file delete $::env(RUN_DIR)/$name.def
  if {$::open_extraction} {
    file rename -force $open_spef $spef
  } else {
    file delete $open_spef
    extract_wires $::platform/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  pick_port_reference $reference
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
