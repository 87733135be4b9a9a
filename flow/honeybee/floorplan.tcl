# Top floorplan: outline, scan flops, vaults, head SRAMs, pins and taps
source $::env(PROJECT)/flow/kit.tcl
read_verilog $::env(NETLIST)
link_design honeybee

set sdc_mode func
read_sdc $::env(PROJECT)/constraints/honeybee.sdc

# Outline
# Two rows of four vaults with 10 um channels about a spine of 100 um, and a
# head region of 100 um at the west end. The vault's size comes from its
# abstract (213.84 x 106.92 um of core, 216.0 x 109.08 um in all), which gives
# a die of about 996 x 333 um. The spine's height is set by its horizontal
# tracks: about 2,500 nets cross it after repair, and M4 and M6 give about 29
# tracks a micron once the M6 straps and the routing margin are taken off.
# Between each vault row and its die edge a strip of 20 rows holds the TSV
# ports' buffers, each under its pin. The pins stand 96 nm apart in long
# runs, so a buffer 270 nm wide needs a row of its own for every third pin,
# and the strip's height leaves the wires room to reach the rows.
set margin 1.08
set vault_master [[ord::get_db] findMaster vault]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set vault_width [expr {double([$vault_master getWidth]) / $dbu}]
set vault_height [expr {double([$vault_master getHeight]) / $dbu}]
set channel 10.0
set spine 100.0
set head 100.0
set strip 6.48
set site_width 0.054
set row_height 0.27
set die_width [expr {$site_width * ceil((2 * $margin + $head + 4 * $vault_width + 3 * $channel) / $site_width)}]
set die_height [expr {$row_height * ceil((2 * $margin + 2 * $strip + 2 * $vault_height + $spine) / $row_height)}]
puts [format "die %.2f x %.2f um" $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Scan flops
# Every DFFHQN flop becomes its SDFH twin; the chains are stitched after
# global placement.
source $::env(PROJECT)/flow/scan.tcl
puts "scan flops: [swap_scan_flops]"
puts "clock gates on scan_en: [gate_test_enables]"
set block [ord::get_db_block]

# Vaults
# Vaults 0 to 3 form the north row (R0) and 4 to 7 the south row (MX), west
# to east, so each outer edge lies on the die edge and each inner edge faces
# the spine.
set row_x [expr {$die_width - $margin - 4 * $vault_width - 3 * $channel}]
for {set n 0} {$n < 8} {incr n} {
  set x [expr {$row_x + ($n % 4) * ($vault_width + $channel)}]
  if {$n < 4} {
    place_macro -macro_name u_vault$n -location [list $x [expr {$die_height - $margin - $strip - $vault_height}]] -orientation R0
  } else {
    place_macro -macro_name u_vault$n -location [list $x [expr {$margin + $strip}]] -orientation MX
  }
}
set spine_low [expr {$margin + $strip + $vault_height}]
set spine_high [expr {$die_height - $margin - $strip - $vault_height}]
puts [format "spine %.1f um high, head %.1f um wide" [expr {$spine_high - $spine_low}] [expr {$row_x - $margin}]]

# Request buffers
# Each link has a quarter of the head, link 0 at the north. Its two buffers
# sit side by side there, both R0 with their pins on the west edge, and its
# port registers take the rows along the west edge. A gap of 8 um between the
# port registers and the first buffer lets their wires pass east around it.
# The buffers stand 30.096 um apart, a whole number of 144 nm, so that both
# meet the M3, M4 and M5 tracks alike. Turned MY, with its pins east, the
# first buffer left 1,600 router violations where wire ends on its pins came
# too near the ends of its own M4 supply stripes.
set quarter [expr {($die_height - 2 * $margin) / 4.0}]
foreach inst [$block getInsts] {
  if {![regexp {u_link_rx(\d)\.u_buffer_(hi|lo)} [$inst getName] -> link half]} {
    continue
  }
  set y [expr {$die_height - $margin - ($link + 1) * $quarter + ($quarter - 33.6) / 2}]
  set x [expr {$margin + 60.0 - ($half eq "lo" ? 30.096 : 0.0)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Placement regions
# Registers are fenced by name. The logic between them has no name of its
# own and is kept out of every fence, so each fence leaves room beside it.
# Columns are taken first, since their names also begin with u_spine.
proc fence {name box prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count cells"
}

# Spine columns, each in the middle of the spine between its two vaults, with
# bands of 15 um along the vaults' inner edges for the taps and merges
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$row_x + $column * ($vault_width + $channel)}]
  fence column$column [list $x [expr {$spine_low + 15}] [expr {$x + $vault_width}] [expr {$spine_high - 15}]] \
    [list "u_spine.g_column\[$column\]."]
}

# Link slices, each along the west edge of its quarter, west of its buffers
for {set link 0} {$link < 4} {incr link} {
  set top [expr {$die_height - $margin - $link * $quarter}]
  fence link$link [list $margin [expr {$top - $quarter}] [expr {$margin + 22.0}] $top] \
    [list u_link_rx$link. u_link_tx$link.]
}

# Arbiters, ring node, clock and reset unit and the spine's head-end
# registers, in the east strip of the head where the spine begins
set head_split [expr {$margin + 76.0}]
fence head [list $head_split $margin $row_x [expr {$die_height - $margin}]] \
  {u_req_xbar. u_rsp_xbar. u_ring. u_clock_reset. u_spine.}

# Rows, keep-outs and taps
# The channels between the vaults of a row carry only the supply straps: their
# rows, 6 um wide between the halos, are dropped. Left in, they took about
# 3,000 of the spine's buffers and gates, whose wires crowded the channel
# mouths.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 1.08 -row_min_width 7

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
# Each link's pins face its quarter of the head. Ring, clocks, resets and test
# pins share the middle of the edge with the clock entry.
set middle [expr {$die_height / 2}]
place_pin -pin_name clk_core -layer M4 -location [list 0 $middle] -force_to_die_boundary
for {set link 0} {$link < 4} {incr link} {
  set top [expr {$die_height - $margin - $link * $quarter}]
  set bottom [expr {$top - $quarter}]
  if {$link == 1} {
    set bottom [expr {$middle + 12}]
  } elseif {$link == 2} {
    set top [expr {$middle - 12}]
  }
  set_io_pin_constraint -pin_names [get_ports link${link}_*] -region [format "left:%.1f-%.1f" $bottom $top]
}
set_io_pin_constraint -pin_names [get_ports {ring_* clk_ring rst_* scan_* test_mode}] \
  -region [format "left:%.1f-%.1f" [expr {$middle - 12}] [expr {$middle + 12}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

set_routing_layers -signal M2-M7 -clock M4-M7

write_db $::env(RUN_DIR)/1_floorplan.odb
write_def $::env(RUN_DIR)/1_floorplan.def
