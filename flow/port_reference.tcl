# The register that the port budgets count from
#
# The SDC's helper counts each port budget from the register nearest the
# clock's mean arrival, and in a session with the clock tree built it
# searches every register's clock paths, which took 7.5 minutes on the top.
# This procedure finds the same register from the pins' arrivals, by the
# helper's rules as its help states them and as its pick on run 37's routed
# top showed them:
# - every register's clock pin, latches included, of a cell that is no
#   block (SRAM or vault) and drives no clock (clock gates and dividers);
# - a register's arrival is midway between its early and late arrivals of
#   its active edge, less that edge's time in the waveform, and the mean is
#   taken over these;
# - the pick is the register whose rising-edge arrival lies nearest the
#   mean, the first name in order among equals.
# It serves in a session that holds one corner. It returns the clock pin's
# name, the mean and the gap in the session's time unit.
proc port_reference_pick {clock} {
  set blocks {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set fall_time [lindex [get_property [get_clocks $clock] period] 0]
  set fall_time [expr {$fall_time / 2.0}]
  set latency [dict create]
  set rising [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $blocks} {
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
    set name [get_full_name $pin]
    set rise [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict set rising $name $rise
    # The scan lockup latches (DLLx1) open on the falling edge.
    if {[string match DLL* $master]} {
      dict set latency $name [expr {([get_property $pin arrival_min_fall] + [get_property $pin arrival_max_fall]) / 2.0 - $fall_time}]
    } else {
      dict set latency $name $rise
    }
  }
  if {![dict size $latency]} {
    error "port reference: $clock reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
  set ranked {}
  dict for {name time} $rising {
    lappend ranked [list [expr {abs($time - $mean)}] $name]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name
  list $name $mean $gap
}
