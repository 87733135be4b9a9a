# Top timing ECO, hold at one corner: delay buffers at the ends that miss
source $::env(PROJECT)/flow/honeybee/eco_common.tcl

set file [open $::env(RUN_DIR)/5_setup_tight.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set tight($name) 1
}
close $file

fill
extract $::env(ECO_OUTPUT)_before
report_slack "after the setup stage"

# Hold
# An endpoint under the margin gets a delay buffer at its pin, unless the
# setup stage found it with under 40 ps of setup at the slow corner. A
# buffer gives about 8 ps here, so the rounds go on while ends are left.
set hold_margin 15.0
set dbu [$block getDbUnitsPerMicron]
set hold_count 0
for {set round 1} {$round <= 4} {incr round} {
  set hold_ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} {
      puts "hold: [get_full_name $end] left, a port"
      continue
    }
    if {[info exists tight([get_full_name $end])]} {
      puts "hold: [get_full_name $end] left, under 40 ps of setup"
      continue
    }
    lappend hold_ends $end
  }
  puts "hold round $round: [llength $hold_ends] ends to pad"
  if {![llength $hold_ends]} {
    break
  }

  # Cells that the router must place and connect
  # Nets are routed again from a global route taken before the first new
  # cell.
  unfill
  global_route -start_incremental
  set before [instance_names]
  foreach end $hold_ends {
    set owner [$block findInst [get_full_name [get_cells -of_objects $end]]]
    set box [[$owner findITerm [get_property $end lib_pin_name]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set label eco_hold[incr hold_count]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $end -location [list $x $y] \
      -buffer_name $label -net_name $label
  }

  lassign [place_and_route_new $before $::env(RUN_DIR)/timing_drc.rpt] cells nets
  puts "hold round $round: $cells buffers, $nets nets routed again"

  fill
  extract $::env(ECO_OUTPUT)
  report_slack "after hold round $round"
}
puts "hold buffers: $hold_count"

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

write_db $::env(RUN_DIR)/$::env(ECO_OUTPUT).odb
