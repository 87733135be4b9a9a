# Top floorplan: outline, scan flops, vaults, head SRAMs, pins and taps
source $::env(PROJECT)/flow/kit.tcl
read_verilog $::env(NETLIST)
link_design honeybee

set sdc_mode func
read_sdc $::env(PROJECT)/constraints/honeybee.sdc

# Outline
# Two rows of four vaults (156.2 x 79.1 um each, 10 um channels) about a spine
# of 60 um, and a head region of 73 um at the west end: 730.1 x 220.3 um.
set margin 1.08
set vault_width 156.168
set vault_height 79.11
set channel 10.0
set die_width 730.08
set die_height 220.32
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Scan flops
# As in the vault: each DFFHQN flop is made anew as its SDFH twin.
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
puts "scan flops: $swapped"

# Vaults
# Vaults 0 to 3 form the north row (R0) and 4 to 7 the south row (MX), west
# to east, so each outer edge lies on the die edge and each inner edge faces
# the spine.
set row_x [expr {$die_width - $margin - 4 * $vault_width - 3 * $channel}]
for {set n 0} {$n < 8} {incr n} {
  set x [expr {$row_x + ($n % 4) * ($vault_width + $channel)}]
  if {$n < 4} {
    place_macro -macro_name u_vault$n -location [list $x [expr {$die_height - $margin - $vault_height}]] -orientation R0
  } else {
    place_macro -macro_name u_vault$n -location [list $x $margin] -orientation MX
  }
}
set spine_low [expr {$margin + $vault_height}]
set spine_high [expr {$die_height - $margin - $vault_height}]
puts [format "spine %.1f um high, head %.1f um wide" [expr {$spine_high - $spine_low}] [expr {$row_x - $margin}]]

# Request buffers
# Two columns of four in the head, the west column turned (MY) so that both
# columns' pins face the decoders between them; the link port registers take
# the rows along the west edge.
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend buffers [$inst getName]
  }
}
set buffers [lsort $buffers]
set pitch [expr {($die_height - 2 * $margin) / 4.0}]
set index 0
foreach name $buffers {
  set column [expr {$index / 4}]
  set y [expr {$margin + ($index % 4) * $pitch + ($pitch - 33.6) / 2}]
  if {$column == 0} {
    place_macro -macro_name $name -location [list [expr {$margin + 16.0}] $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$margin + 46.0}] $y] -orientation R0
  }
  incr index
}

# Rows, keep-outs and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# TSV pins
# Each TSV port lies on the die edge straight over its vault's pin, so the
# two join by a short M5 wire.
for {set n 0} {$n < 8} {incr n} {
  set vault [$block findInst u_vault$n]
  foreach iterm [$vault getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match tsv_* $pin]} {
      continue
    }
    set port [string map [list tsv_ tsv${n}_] $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {$n < 4 ? $die_height : 0}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
  }
}

# West edge pins
# Links, ring, clocks, resets and test pins, with the clock entry at the
# middle of the edge.
place_pin -pin_name clk_core -layer M4 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {link* ring_* clk_ring rst_* scan_* test_mode}] -region left:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

set_routing_layers -signal M2-M7 -clock M4-M7

write_db $::env(RUN_DIR)/1_floorplan.odb
write_def $::env(RUN_DIR)/1_floorplan.def
