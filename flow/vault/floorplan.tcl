# Vault floorplan: outline, scan flops, macros, pins and taps
source $::env(PROJECT)/flow/kit.tcl
read_verilog $::env(NETLIST)
link_design vault

set sdc_mode func
read_sdc $::env(PROJECT)/constraints/vault.sdc

# Clock cells
# The bypass muxes start the divided clocks and the export buffers are matched
# pairs, so repair may neither resize nor remove them.
set_dont_touch [get_cells {u_clocks.u_d2_mux.u_mux u_clocks.u_d4_mux.u_mux
  u_clocks.u_d2_export.u_buffer u_clocks.u_d4_export.u_buffer}]

# Outline
# 396 rows of 0.27 um by 3960 sites of 0.054 um give a 213.8 x 106.9 um core.
# The routed vault holds about 9,850 um2 of cells and taps beside 1,925 um2
# of SRAM, which fill 52% of 22,650 um2. This core of 22,860 um2 leaves half
# a point of that for later repair.
# The margin of four rows holds the row ends and the supply straps' ends.
set core_width [expr {3960 * 0.054}]
set core_height [expr {396 * 0.27}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Scan flops
# Every DFFHQN flop becomes its SDFH twin; the chains are stitched after
# global placement.
source $::env(PROJECT)/flow/scan.tcl
puts "scan flops: [swap_scan_flops]"
puts "clock gates on scan_en: [gate_test_enables]"

# Macros
# Data flows from the spine (south edge) to the TSVs (north edge). The lock
# table and header SRAMs stand at the spine edge beside ingress, the operand
# SRAM in the middle with rmw_pipe to its west, and the converters and TSV
# port registers take the rows along the north edge. Every SRAM keeps R0, so
# that its M4 supply pins cross the M5 straps and its signal pins (on its
# west side) face the logic that reads it. Mirrored, the lock table SRAM left
# the router with spacing faults at every one of its pins.
proc place_sram {master x y orientation} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
  }
}
set core_x0 $margin
set core_y0 $margin

# The lock table SRAM keeps the place against the supply straps and tracks
# that it had in the first outline, in steps of the M6 strap pitch (4.32 um,
# a whole number of sites and of M3 to M5 tracks). At 0.26 of this core's
# width the router left 280 faults at its pins.
set lock_x [expr {$core_x0 + 0.95 + 4.32 * round((0.26 * $core_width - 0.95) / 4.32)}]
place_sram fakeregfile_128x64 $lock_x [expr {$core_y0 + 4.32}] R0
place_sram fakeram7_64x28 [expr {$core_x0 + 0.70 * $core_width}] [expr {$core_y0 + 4.32}] R0
place_sram fakeram7_64x256 [expr {$core_x0 + 0.42 * $core_width}] [expr {$core_y0 + 21.6}] R0

# Rows, keep-outs and taps
# Rows stop 2 um from each macro, which leaves room for the macros' pin access
# and for the hold buffers that their inputs need.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Pins
# The outer (north) edge faces the DRAM vault and takes the TSV ports. The
# inner (south) edge faces the spine: lanes, clocks, resets, ring and scan,
# with the clock entry at its middle above the entry gate.
set_io_pin_constraint -pin_names [get_ports tsv_*] -region top:*
set_io_pin_constraint -pin_names [get_ports {req_* rsp_* clk_ring rst_* ring_* scan_* test_mode}] -region bottom:*
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pin -pin_name tsv_clk_d2 -layer M5 -location [list [expr {$die_width / 2 - 1.0}] $die_height] -force_to_die_boundary
place_pin -pin_name tsv_clk_d4 -layer M5 -location [list [expr {$die_width / 2 + 1.0}] $die_height] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# Clock fences
# The entry gate, its enable register, the phase counter, the dividers and
# their bypass muxes stand together just inside the clk_core pin, so every
# tree starts at the middle of the spine edge. The export buffers stand at
# their pins in the middle of the TSV edge.
proc clock_fence {name box cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach cell [get_cells $cells] {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  puts "region $name: [llength [$group getInsts]] cells"
}
set middle [expr {$die_width / 2}]
clock_fence clock_entry [list [expr {$middle - 6}] $margin [expr {$middle + 6}] [expr {$margin + 3.24}]] {
  u_clocks.u_entry_gate.u_icg u_clocks.gate_enable* u_clocks.phase* u_clocks.divide*
  u_clocks.u_d2_mux.u_mux u_clocks.u_d4_mux.u_mux
}
clock_fence clock_export [list [expr {$middle - 4}] [expr {$margin + $core_height - 1.62}] [expr {$middle + 4}] [expr {$margin + $core_height}]] {
  u_clocks.u_d2_export.u_buffer u_clocks.u_d4_export.u_buffer
}

set_routing_layers -signal M2-M6 -clock M4-M6

write_db $::env(RUN_DIR)/1_floorplan.odb
write_def $::env(RUN_DIR)/1_floorplan.def
