# Top routing ECO: the nets at the router's last violations are routed again
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/5_route.odb
allow_slvt

# Nets at violations
# The router stops when its violations sit at fixed shapes, such as the
# request buffers' pins, and leaves a few dozen. Those nets lose their wires
# and are routed again around what is there now.
set block [ord::get_db_block]
set names {}
set report [open $::env(RUN_DIR)/route_drc.rpt]
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    lappend names $name
  }
}
close $report
set names [lsort -unique $names]
puts "nets at violations: [llength $names]"

if {[llength $names]} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(RUN_DIR)/eco_drc.rpt -droute_time_limit 1200
  finish_route
}

write_db $::env(RUN_DIR)/5_eco.odb
