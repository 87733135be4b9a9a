# Top placement: global, scan chains, port buffers, electrical repair, detailed
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/2_pdn.odb

# Repair may take SLVT cells at the top, where the head's arbiters and the
# spine's long wires miss the period with LVT alone.
allow_slvt

set sdc_mode func
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
source $platform/setRC.tcl
# The platform's clock wire value (51 ohm/um) is far above M5's, where the tree runs.
set_wire_rc -clock -layer M5

# Strips between each vault row and its die edge: the rows that run the
# core's whole width beyond the vaults' outer edges
proc strip_rows {side} {
  set block [ord::get_db_block]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_vault* [$inst getName]]} {
      set box [$inst getBBox]
      lappend edges [expr {$side eq "north" ? [$box yMax] : [$box yMin]}]
    }
  }
  set edge [expr {$side eq "north" ? [tcl::mathfunc::max {*}$edges] : [tcl::mathfunc::min {*}$edges]}]
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} {
      continue
    }
    if {($side eq "north" && [$box yMin] >= $edge) || ($side eq "south" && [$box yMax] <= $edge)} {
      lappend rows $row
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
}

# Global placement
# The target density follows the cells' share of the free rows, with room for
# the tree, hold buffers and repair. The TSV buffer strips don't count.
set block [ord::get_db_block]
array unset in_strip
foreach side {north south} {
  foreach row [strip_rows $side] {
    set in_strip($row) 1
  }
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set row_area 0
foreach row [$block getRows] {
  if {[info exists in_strip($row)]} {
    continue
  }
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY]}]
}
set density [expr {min(0.75, $cell_area / double($row_area) + 0.15)}]
puts [format "cells %.0f um2, rows %.0f um2, density %.2f" \
  [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}] $density]
global_placement -timing_driven -density $density

# Scan chains
# The RTL strings chain k through vaults 0 to 7 in order, from scan_in[k] on
# the west edge into vault 0 and out of vault 7 to scan_out[k]. The top's
# flops join each chain after vault 7, as one strip of the spine and head
# taken from east to west back to the port, so every vault's scan input keeps
# the RTL's connection. The ring flops end chain 7 the same way.
source $::env(PROJECT)/flow/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Strips: in every slice of 20 um along the spine, the flops are shared out
# by height, so each strip runs the full length at an even count.
set strips 7
array unset strip
foreach flop $core {
  lassign [$flop getLocation] x y
  lappend slice([expr {int($x / (20.0 * $dbu))}]) [list $x $y $flop]
}
foreach key [array names slice] {
  set members [lsort -integer -index 1 $slice($key)]
  set count [llength $members]
  set index 0
  foreach member $members {
    lappend strip([expr {$index * $strips / $count}]) $member
    incr index
  }
}
proc westward {members} {
  lmap member [lsort -integer -decreasing -index 0 $members] { lindex $member 2 }
}

# The tail of each chain: vault 7's scan output gets a net of its own, which
# the segment continues to the port.
set vault7 [$block findInst u_vault7]
proc vault_tail {vault k} {
  set from_vault [$vault findITerm scan_out\[$k\]]
  $from_vault disconnect
  set net [odb::dbNet_create [ord::get_db_block] scan_vault7_out$k]
  $from_vault connect $net
  return $net
}
for {set k 0} {$k < 7} {incr k} {
  set port_net [[$block findBTerm scan_out\[$k\]] getNet]
  stitch_chain $k [westward $strip($k)] [vault_tail $vault7 $k] [list port $port_net]
}
set port_net [[$block findBTerm scan_out\[7\]] getNet]
stitch_chain 7 [scan_order $ring] [vault_tail $vault7 7] [list port $port_net]

# Port buffers and repair
# The TSV ports get their buffers in the strips once repair is done.
estimate_parasitics -placement
set_dont_touch [get_nets -of_objects [get_ports tsv*]]
buffer_ports

repair_design
detailed_placement

# Setup repair, ideal clocks
# The spine's wires are buffered for slew by repair_design alone, which
# leaves them about twice as slow as buffered for delay. The rows have about
# six times the cells' area free, so repair may spend area on the long
# spine nets; at the default price it stopped with single bits of the
# response buses three times slower a millimetre than buffered wire. The
# setting is kept in the database for the later stages.
repair_area_price 10
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# TSV port buffers
# Each TSV port gets a buffer in the strip between its vault row and the die
# edge, right under its pin, the pins dealt over the strip's rows in order
# along the edge. The port, its buffer and the vault's pin then join almost
# straight on M5. The buffers are held FIRM and their nets are left alone by
# repair, which would otherwise put its own buffers outside the strip.
# Write data and commands leave through a hold buffer: through the vault's
# model the top sees their hold against the exported clocks with the
# vault's whole tree derated and no common path taken off, and a plain
# buffer left them 19 ps short at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set plain_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# Free spot nearest x in a row, clear of the cells that stand there
proc free_spot {row x width} {
  global taken site_width
  set box [$row getBBox]
  set origin [$box xMin]
  set x [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      if {$candidate < $origin || $candidate + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $taken($row) {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend taken($row) [list $candidate [expr {$candidate + $width}]]
        return $candidate
      }
    }
  }
  error "no room in row [$row getName] near $x"
}

# Taps and a few cells may already stand in the strips' rows.
array unset taken
array unset row_at
foreach side {north south} {
  foreach row [strip_rows $side] {
    set taken($row) {}
    set row_at([[$row getBBox] yMin]) $row
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set inst_box [$inst getBBox]
    if {[info exists row_at([$inst_box yMin])]} {
      lappend taken($row_at([$inst_box yMin])) [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
}

unset_dont_touch [get_nets -of_objects [get_ports tsv*]]
set tsv_nets {}
foreach side {north south} {
  set rows [strip_rows $side]
  set ports {}
  foreach term [$block getBTerms] {
    if {![string match tsv* [$term getName]]} {
      continue
    }
    lassign [$term getFirstPinLocation] found pin_x pin_y
    if {($side eq "north") == ($pin_y > [[$block getDieArea] yMax] / 2)} {
      lappend ports [list $pin_x $term]
    }
  }
  set index 0
  foreach port [lsort -integer -index 0 $ports] {
    lassign $port pin_x term
    set port_net [$term getNet]
    if {[llength [$port_net getITerms]] != 1} {
      error "[$term getName] meets [llength [$port_net getITerms]] pins, not its vault's alone"
    }
    set vault_pin [lindex [$port_net getITerms] 0]
    set name [string map {[ _ ] {}} [$term getName]]_buffer
    if {[string match tsv*_wr_* [$term getName]] || [string match tsv*_cmd* [$term getName]]} {
      set buffer_master $hold_buffer
    } else {
      set buffer_master $plain_buffer
    }
    set buffer_width [$buffer_master getWidth]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set inner_net [odb::dbNet_create $block ${name}_net]
    $vault_pin disconnect
    $vault_pin connect $inner_net
    if {[$term getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $port_net
    }
    set row [lindex $rows [expr {$index % [llength $rows]}]]
    set x [free_spot $row [expr {$pin_x - $buffer_width / 2}] $buffer_width]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    lappend tsv_nets $port_net $inner_net
    incr index
  }
  puts "TSV port buffers in the $side strip: $index over [llength $rows] rows"
}
foreach net $tsv_nets {
  $net setDoNotTouch 1
}
check_placement


# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area

# Scan and repair cells join the supply nets
global_connect

write_db $::env(RUN_DIR)/3_place.odb
write_def $::env(RUN_DIR)/3_place.def
write_verilog $::env(RUN_DIR)/3_place.v
