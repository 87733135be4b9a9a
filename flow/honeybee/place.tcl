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

# Global placement
# The target density follows the cells' share of the free rows, with room for
# the tree, hold buffers and repair.
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set row_area 0
foreach row [[ord::get_db_block] getRows] {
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
estimate_parasitics -placement
# TSV ports
# A TSV port lies on the die edge straight over its vault's pin, and the
# vault buffers the pin just inside its edge, so the port takes no buffer of
# its own and joins the pin by a short M5 wire. Buffered, the ports' cells
# crowded the edge and their nets overflowed the few horizontal tracks
# there.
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
