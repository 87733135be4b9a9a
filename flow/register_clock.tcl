# Clock arrival at the registers, as the port budgets count it
#
# An arrival is midway between early and late, from the clock's rising edge.
# Macros, clock gates and dividers are no registers here.

proc scene_args {corner} {
  if {[llength $::corners] > 1} {
    return [list -scene $corner]
  }
  return {}
}

proc mid_arrival {pin corner {clock clk_core}} {
  sta::with_output_to_variable text { report_arrival {*}[scene_args $corner] -digits 2 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_arrivals {clock corner} {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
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
    # A divided clock's registers count for that clock alone.
    if {![catch {mid_arrival $pin $corner $clock} arrival]} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

# Registers that take a top port or drive one
proc port_registers {} {
  set names [dict create]
  foreach pin [get_fanout -from [get_ports {link* scan_in*}] -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to [get_ports {link* scan_out*}] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $names]
}

# Port registers grouped by the clock net that a buffer ahead of them would
# split: net -> {loads, register clock pins}. A load is the register itself
# or the clock gate before it, which moves every register behind it.
proc port_groups {registers} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set owner [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$owner getMaster] getName]]} {
      set owner $inst
    }
    set net [[[$owner findITerm CLK] getNet] getName]
    set loads {}
    set pins {}
    if {[dict exists $groups $net]} {
      lassign [dict get $groups $net] loads pins
    }
    if {[$owner getName] ni $loads} {
      lappend loads [$owner getName]
    }
    lappend pins $name/CLK
    dict set groups $net [list $loads $pins]
  }
  return $groups
}

# One buffer a round ahead of each group's loads, until the earliest of its
# registers comes to the target. Returns the number of buffers.
proc delay_port_groups {groups target corner name {rounds 8}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    dict for {net group} $groups {
      lassign $group loads pins
      set earliest [tcl::mathfunc::min {*}[lmap pin $pins {mid_arrival [get_pins $pin] $corner}]]
      if {$earliest >= $target} {
        continue
      }
      set location [[$block findInst [lindex $loads 0]] getLocation]
      set x [expr {[lindex $location 0] / double($dbu)}]
      set y [expr {[lindex $location 1] / double($dbu)}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [lmap load $loads {string cat $load /CLK}]] \
        -location [list $x $y] -buffer_name $name -net_name $name
      incr added
    }
    if {!$added} {
      break
    }
    incr count $added
    estimate_parasitics -placement
  }
  return $count
}

# The port registers' clock arrivals against a mean:
# {registers earliest latest over}, the last those further than the limit
proc port_spread {registers mean corner limit} {
  set offsets {}
  foreach name $registers {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] == 1 && ![catch {mid_arrival $pin $corner} arrival]} {
      lappend offsets [expr {$arrival - $mean}]
    }
  }
  set over 0
  foreach offset $offsets {
    if {abs($offset) > $limit} {
      incr over
    }
  }
  return [list [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $over]
}
