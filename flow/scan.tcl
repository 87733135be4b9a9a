# Scan chains stitched by location, for both levels
#
# Chain 7 takes the clk_ring flops, chains 0 to 6 the rest in equal shares.
# Flops are taken in a snake through rows of 10 um, so each chain covers one
# compact region. A chain starts at the net of scan_in[k] and ends on a new
# buffer that drives the sinks given for it.

# Flop swap, after the floorplan
# Synthesis maps registers to DFFHQN cells, whose scan twins SDFH have the
# same drive and the same inverted output. The twin has more pins, so each
# flop is made anew under its own name. The scan inputs stay open until the
# chains are stitched by location after global placement.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_R$} [[$inst getMaster] getName] -> drive]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_R] $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# Clock gates in test, after the floorplan
# Synthesis ties the test enable of the gates it infers low, so in shift
# their registers would see no clock. Each such gate takes scan_en instead,
# which opens it for shift only. On test_mode the gates also opened in
# capture and with test_mode high in use, where their registers then lost
# their enables and loaded every cycle.
proc gate_test_enables {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    set driver [[$enable getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      $enable disconnect
      $enable connect $scan_enable
      incr joined
    }
  }
  return $joined
}

proc scan_order {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int($y / (10.0 * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Clock tree of a flop: the net at the root of its clock, found by walking
# back through clock gates, buffers and the divider muxes. The muxes start
# trees of their own, since the divided clocks keep them in shift too.
proc clock_tree {flop} {
  # The vault's dividers take the entry gate's output ahead of the gated
  # tree, so they count as a tree of their own.
  if {[string match u_clocks.divide* [$flop getName]]} {
    return dividers
  }
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# Lockup latch on the clock of the flop before it: it holds the bit for half
# a cycle, so the first flop of the next tree can't take it early.
proc lockup_latch {name flop data} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $data
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  return $out
}

# head: net that feeds the first scan input; tail: iterms moved to the last
# flop's buffer, or a port net that the buffer drives in place of its tie cell.
# The flops of each clock tree stay together in the order given, and every
# change of tree and the end of the chain pass a lockup latch. The dividers
# take none: they are clocked ahead of the vault's other trees, so a bit
# from the flop before them can't arrive early, and a latch would make that
# a half-cycle path through the top's whole tree.
proc stitch_chain {index flops head tail} {
  set block [ord::get_db_block]
  set trees {}
  foreach flop $flops {
    dict lappend trees [clock_tree $flop] $flop
  }
  set flops [concat {*}[dict values $trees]]

  # A chain must not end on a synchronizer's first stage, so the last flop
  # that is none moves to the end.
  for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
    if {![string match *stage1* [[lindex $flops $last] getName]]} {
      break
    }
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set source $head
  set latches 0
  set previous ""
  foreach flop $flops {
    set tree [clock_tree $flop]
    if {$previous ne "" && $tree ne [clock_tree $previous] && $tree ne "dividers"} {
      set source [lockup_latch scan_lockup${index}_$latches $previous $source]
      incr latches
    }
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    set previous $flop
  }
  set source [lockup_latch scan_lockup${index}_$latches $previous $source]
  incr latches

  # The chain leaves through an AND with scan_en, so a scan output stays low
  # in use, as the RTL ties it, and toggles nothing outside.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_end_buffer$index]
  [$buffer findITerm A] connect $source
  [$buffer findITerm B] connect [$block findNet scan_en]
  set location [[lindex $flops end] getLocation]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  if {[lindex $tail 0] eq "port"} {
    set net [lindex $tail 1]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set tie [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
    [$buffer findITerm Y] connect $net
  } else {
    set net [odb::dbNet_create $block scan_end$index]
    [$buffer findITerm Y] connect $net
    foreach sink [lindex $tail 1] {
      $sink disconnect
      $sink connect $net
    }
  }
  puts "scan chain $index: [llength $flops] flops, [dict size $trees] clock trees, $latches lockup latches"
}

# tails: for chain k, {port NET} or {sinks ITERMS}
proc stitch_scan_chains {tails} {
  set block [ord::get_db_block]
  set ring {}
  set core {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_tree $inst] eq "clk_ring"} {
      lappend ring $inst
    } else {
      lappend core $inst
    }
  }
  set core [scan_order $core]
  set share [expr {([llength $core] + 6) / 7}]
  for {set k 0} {$k < 7} {incr k} {
    set flops [lrange $core [expr {$k * $share}] [expr {($k + 1) * $share - 1}]]
    stitch_chain $k $flops [[$block findBTerm scan_in\[$k\]] getNet] [lindex $tails $k]
  }
  stitch_chain 7 [scan_order $ring] [[$block findBTerm scan_in\[7\]] getNet] [lindex $tails 7]
}
