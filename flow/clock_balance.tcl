# Clock balance after the tree: chains of buffers ahead of chosen clock pins
#
# Both levels' tree scripts source this once the tree is built and the clocks
# are propagated. Times are the earliest rising arrival at the first corner.

proc early_arrival {pin {clock clk_core}} {
  set scene [expr {[llength $::corners] > 1 ? [list -scene [lindex $::corners 0]] : {}}]
  sta::with_output_to_variable text { report_arrival {*}$scene -digits 1 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return $early
}

# The clock loads that reach each register: the register itself, or the clock
# gate before it, which then moves with every register behind it. The result
# maps each clock net to the names of its loads.
proc clock_loads {registers} {
  set block [ord::get_db_block]
  set loads [dict create]
  foreach register $registers {
    set inst [$block findInst [get_full_name $register]]
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set owner [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$owner getMaster] getName]]} {
      set owner $inst
    }
    set net [[[$owner findITerm CLK] getNet] getName]
    if {![dict exists $loads $net] || [$owner getName] ni [dict get $loads $net]} {
      dict lappend loads $net [$owner getName]
    }
  }
  return $loads
}

proc load_pins {names} {
  get_pins [lmap name $names {string cat $name /CLK}]
}

# One buffer a round ahead of each net's loads, until their earliest arrival
# reaches the net's target. Returns the number of buffers.
proc delay_clock_loads {loads targets name {rounds 6}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    foreach net [lsort [dict keys $loads]] {
      set names [dict get $loads $net]
      set pins [load_pins $names]
      if {[early_arrival [lindex $pins 0]] >= [dict get $targets $net]} {
        continue
      }
      set location [[$block findInst [lindex $names 0]] getLocation]
      set x [expr {[lindex $location 0] / double($dbu)}]
      set y [expr {[lindex $location 1] / double($dbu)}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name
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
