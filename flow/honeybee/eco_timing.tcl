# Top timing ECO on the routed database: setup at SS and hold at FF, on
# extracted wires
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/5_eco.odb
allow_slvt

set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Each corner reads the same extraction; read once for both, the fast
# corner's hold came out a few ps off.
proc extract {name} {
  extract_wires $::platform/rcx_patterns.rules
  write_spef $::env(RUN_DIR)/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::env(RUN_DIR)/$name.spef
  }
}

proc report_slack {label} {
  puts $label
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  lsort -unique $cells
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

extract 5_timing_before
report_slack "after routing"

# Setup: SLVT twins
# Each cell on a path under the margin takes its SLVT twin, which has the
# same footprint, so no wire moves and the extraction stays valid. Flops,
# clock gates and the clock tree keep their cells.
set setup_margin 15.0
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1]
  set swapped 0
  foreach path $paths {
    foreach name [path_cells $path] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] || [regexp {^(SDF|DFF|DLL|ICG)} $master]} {
        continue
      }
      set net [output_net $inst]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      $inst swapMaster [$db findMaster ${stem}SL]
      incr swapped
    }
  }
  puts "setup round $round: [llength $paths] endpoints under $setup_margin ps, $swapped cells to SLVT"
  if {!$swapped} {
    break
  }
}
report_slack "after SLVT twins"

# Setup: repair on extracted wires
# What the twins leave, the tool's routed repair takes on: it sizes and
# buffers the late paths, routes their nets again and extracts after each
# round, and takes back a round that loses.
repair_routed_setup $::platform/rcx_patterns.rules $setup_margin 20
extract 5_timing_setup
report_slack "after setup repair"

# Cells that the router must place and connect
# Nets are routed again from a global route taken before the first new cell.
global_route -start_incremental
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}
set dbu [$block getDbUnitsPerMicron]

# Hold at the fast corner
# An endpoint under the margin gets a delay buffer at its pin, while its
# setup keeps 40 ps at the slow corner. The fill cells and the final
# extraction took up to 6 ps of hold from the link ports' registers, hence
# the margin.
set hold_margin 10.0
set hold_count 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set setup [get_property $end slack_max]
  if {![string is double -strict $setup] || $setup < 40.0} {
    puts "hold: [get_full_name $end] left, setup slack $setup ps"
    continue
  }
  set owner [$block findInst [get_full_name [get_cells -of_objects $end]]]
  set box [[$owner findITerm [get_property $end lib_pin_name]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set label eco_hold[incr hold_count]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $end -location [list $x $y] \
    -buffer_name $label -net_name $label
}
puts "hold buffers: $hold_count"

# Legalize the new cells alone
# insert_buffer numbers the names that it is given, so the new cells are
# those that were not there before.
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
puts "new cells: [llength $new_cells]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Route the new cells' nets again
set names {}
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend names [$net getName]
    }
  }
}
set names [lsort -unique $names]
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [llength $names]"
global_route -end_incremental
route_details $::env(RUN_DIR)/timing_drc.rpt 20

extract 5_timing
report_slack "after the ECO"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

write_db $::env(RUN_DIR)/5_timing.odb
