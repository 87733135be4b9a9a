# Top timing ECO, setup at SS: SLVT twins, then the routed repair
source $::env(PROJECT)/flow/honeybee/eco_common.tcl
set open_extraction 1

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  lsort -unique $cells
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_xy {pin} {
  set iterm [$::block findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

fill
extract 5_setup_before
report_slack "after routing"

# Setup: vault clock pins
# A vault's inputs come from the head over the spine or from the scan ports
# over about 150 ps of buffered wire, which the repairs below can't make
# much faster (run 34's scan input into vault 0 ran through five SLVT
# BUFx12f and missed by 8.2 ps at sign-off). A vault whose inputs have under
# 40 ps while its outputs have 10 takes a later pin, a BUFx2 ahead of its
# entry chain (about 31 ps at SS), and the late capture below mends what its
# outputs then miss: they end at the spine's registers, which have time to
# spare after them. So does a pin that lies more than 90 ps ahead of the
# latest vault's, since the earliest registers of that vault set the
# clk_core skew over the block. No pin passes the latest, which sets the
# clk_core latency.
proc vault_pin_delay {v} {
  set ins [get_pins "u_vault$v/req_* u_vault$v/rsp_credit* u_vault$v/scan_in*"]
  set outs [get_pins "u_vault$v/rsp_* u_vault$v/req_credit* u_vault$v/scan_out*"]
  list [worst_setup -to $ins] [worst_setup -through $outs] \
    [get_property [get_pins u_vault$v/clk_core] arrival_max_rise]
}
proc worst_setup {args} {
  set worst 1.0e6
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set dbu [$block getDbUnitsPerMicron]
set vault_input_margin 40.0
set vault_pin_spread 90.0
for {set round 1} {$round <= 2} {incr round} {
  set latest 0.0
  for {set v 0} {$v < 8} {incr v} {
    set sides($v) [vault_pin_delay $v]
    set latest [expr {max($latest, [lindex $sides($v) 2])}]
  }
  set entries [dict create]
  for {set v 0} {$v < 8} {incr v} {
    lassign $sides($v) taken sent pin
    set early [expr {$latest - $pin > $vault_pin_spread}]
    if {$taken >= $vault_input_margin && !$early} {
      continue
    }
    if {$sent >= 10.0 && $pin + 35.0 <= $latest} {
      dict set entries $v BUFx2_ASAP7_75t_R
    }
    puts [format "vault %d: inputs %.1f ps, outputs %.1f ps, pin %.1f ps (latest %.1f), %s" \
      $v $taken $sent $pin $latest [expr {[dict exists $entries $v] ? [dict get $entries $v] : "left"}]]
  }
  if {![dict size $entries]} {
    break
  }
  unfill
  global_route -start_incremental
  set before [instance_names]
  dict for {v buffer} $entries {
    set pin [get_pins u_vault$v/clk_core]
    insert_buffer -buffer_cell $buffer -load_pins $pin -location [pin_xy $pin] \
      -buffer_name vault${v}_clock_entry_eco -net_name vault${v}_clock_entry_eco
  }
  lassign [place_and_route_new $before $::env(RUN_DIR)/timing_drc.rpt] cells nets
  puts "vault pins round $round: $cells buffers, $nets nets routed again"
  fill
  extract 5_setup_vaults
  report_slack "after vault pins round $round"
}

# Setup: loads at the end of a detour
# Repair can string a net's buffers out towards its far loads and back, and
# leave a near load at the end of the string (run 26: a vault's response bit
# ran through six buffers and some 400 um to the pending count beside its
# pin). On a late path, a load within 60 um of the string's start, whose
# string is over 100 um longer than that, takes the start's net instead.
set setup_margin 20.0
set moves {}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1] {
  set start ""
  set length 0.0
  set last ""
  set buffers 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      break
    }
    set cell [get_cells -of_objects $pin]
    set output [expr {[get_property $pin direction] eq "output"}]
    if {$start eq ""} {
      if {$output} {
        set start $pin
        set last [pin_xy $pin]
      }
      continue
    }
    set here [pin_xy $pin]
    set length [expr {$length + [distance $last $here]}]
    set last $here
    if {$output} {
      continue
    }
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      incr buffers
      continue
    }
    set direct [distance [pin_xy $start] $here]
    if {$buffers >= 2 && $direct < 60.0 && $length - $direct > 100.0} {
      dict set moves [get_full_name $pin] [get_full_name $start]
    }
    break
  }
}
if {[dict size $moves]} {
  unfill
  global_route -start_incremental
  set names {}
  dict for {load driver} $moves {
    set iterm [$block findITerm $load]
    set old_net [$iterm getNet]
    set new_net [[$block findITerm $driver] getNet]
    $iterm disconnect
    $iterm connect $new_net
    lappend names [$old_net getName] [$new_net getName]
    puts "detour: $load from [$old_net getName] to [$new_net getName]"
  }
  route_again [lsort -unique $names] $::env(RUN_DIR)/timing_drc.rpt
  fill
  extract 5_setup_detour
  report_slack "after [dict size $moves] loads off detours"
}

# Setup: SLVT twins
# Each cell on a path under the margin takes its SLVT twin, which has the
# same footprint, so no wire moves and the extraction stays valid. Flops,
# clock gates and the clock tree keep their cells.
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1]
  set swapped 0
  foreach path $paths {
    foreach name [path_cells $path] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] || [regexp {^(SDF|DFF|DLL|ICG)} $master]} {
        continue
      }
      set net [output_net $inst]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      $inst swapMaster [$db findMaster ${stem}SL]
      incr swapped
    }
  }
  puts "setup round $round: [llength $paths] endpoints under $setup_margin ps, $swapped cells to SLVT"
  if {!$swapped} {
    break
  }
}
report_slack "after SLVT twins"

# Setup: repair on extracted wires
# What the twins leave, the tool's routed repair takes on: it sizes and
# buffers the late paths, routes their nets again and extracts after each
# round, and takes back a round that loses.
unfill
repair_routed_setup $::platform/rcx_patterns.rules $setup_margin 20
fill
extract 5_setup
report_slack "after setup repair"

# Setup: hold buffers moved off late paths
# Hold repair on the placement and on global routes pads a shared trunk for
# one end behind it. Run 31's enables of the clock gates of link 1's tx_data
# registers missed setup by 30 ps behind such a buffer on link1_tx_ready,
# kept there for one response-steering register 70 ps late at FF. On a path
# that misses, a repair hold buffer comes out, and every end behind it that
# would then fall under 15 ps of hold, at SS or at FF by the survey, takes a
# copy of it at its own pin. A port can't, nor an end whose setup slack is
# under the buffer's delay and 10 ps, nor the late path's own end.
proc remove_buffer {name} {
  set inst [$::block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]]} {
    return ""
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return [$input_net getName]
}
set survey [dict create]
set file [open $::env(RUN_DIR)/5_hold_survey.txt]
foreach line [split [string trim [read $file]] "\n"] {
  dict set survey [lindex $line 0] [lrange $line 1 end]
}
close $file
# The ends behind a buffer that would need a copy of it, or -1 where one
# of them can't take it
proc ends_to_pad {ends used margin delay} {
  set pads {}
  foreach {end slack} $ends {
    if {$slack - $used >= $margin} {
      continue
    }
    if {[string first / $end] < 0} {
      return -1
    }
    set pin [get_pins -quiet $end]
    if {[llength $pin] != 1} {
      return -1
    }
    set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < $delay + 10.0} {
      return -1
    }
    lappend pads $end
  }
  return $pads
}
set spare_margin 15.0
set spared {}
set pads [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1] {
  set used_ss 0.0
  set used_ff 0.0
  set end_name [get_full_name [get_property $path endpoint]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $survey $name]} {
      continue
    }
    set ends_ff [lassign [dict get $survey $name] slack_ff delay_ff]
    set delay_ss [buffer_delay $name]
    if {$delay_ss eq ""} {
      continue
    }
    if {$name in $spared} {
      set used_ss [expr {$used_ss + $delay_ss}]
      set used_ff [expr {$used_ff + $delay_ff}]
      continue
    }
    set next_ss [expr {$used_ss + $delay_ss}]
    set next_ff [expr {$used_ff + $delay_ff}]
    if {$slack_ff - $next_ff < $spare_margin && $next_ff + $spare_margin > $delay_ff + 30.0} {
      continue
    }
    set ends_ss {}
    foreach hold_path [find_timing_paths -path_delay min -through [get_pins $name/Y] \
                         -slack_max [expr {$next_ss + $spare_margin}] -group_path_count 200 -endpoint_path_count 1] {
      lappend ends_ss [get_full_name [get_property $hold_path endpoint]] [get_property $hold_path slack]
    }
    set pads_ff [ends_to_pad $ends_ff $next_ff $spare_margin $delay_ss]
    set pads_ss [ends_to_pad $ends_ss $next_ss $spare_margin $delay_ss]
    if {$pads_ff eq "-1" || $pads_ss eq "-1" || $end_name in [concat $pads_ff $pads_ss]} {
      continue
    }
    lappend spared $name
    foreach end [lsort -unique [concat $pads_ff $pads_ss]] {
      dict set pads $end [[[$block findInst $name] getMaster] getName]
    }
    set used_ss $next_ss
    set used_ff $next_ff
  }
}
if {[llength $spared]} {
  unfill
  global_route -start_incremental
  set before [instance_names]
  set names {}
  foreach name $spared {
    set net [remove_buffer $name]
    if {$net ne ""} {
      lappend names $net
    }
  }
  set count 0
  dict for {end master} $pads {
    set pin [get_pins $end]
    set label spare_hold[incr count]
    insert_buffer -buffer_cell $master -load_pins $pin -location [pin_xy $pin] -buffer_name $label -net_name $label
  }
  puts "spare: [llength $spared] hold buffers out, [dict size $pads] ends padded at their pins"
  lassign [place_and_route_new $before $::env(RUN_DIR)/timing_drc.rpt $names] cells nets
  fill
  extract 5_setup_spared
  report_slack "after [llength $names] hold buffers taken out"
}

# Setup: late capture
# A register that still misses setup, while every path that it launches has
# 30 ps more than the miss to spare, gets its clock later through a buffer
# ahead of its clock pin, about 35 ps a round at SS. Run 26's pending counts of
# the responses needed it, since a vault's clock to output (515 ps) and the
# count's adder fill the cycle. A clock gate whose enable misses is treated
# alike, with the paths that its registers launch: the link slices' enables
# come from the link ports, whose budgets count from the mean arrival of the
# port registers, about 250 ps after the gate's own clock.
proc worst_from {cells} {
  set paths [find_timing_paths -from $cells -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1.0e6
  }
  return [get_property [lindex $paths 0] slack]
}
proc gated_registers {gate} {
  set registers {}
  set nets [list [[[$::block findInst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}
# Registers on the budgeted ports, and gates in front of them, keep their
# clocks within 40 ps of the mean arrival at SS that the budgets count from,
# short of sign-off's 50 ps. Run 30 gave the link slices' transmit counts a
# later clock outright, and their hold from linkN_tx_ready then missed at TT
# and FF. A miss of up to 20 ps takes a BUFx2, about 20 ps at SS, and a
# larger one a BUFx4, about 35 ps.
set port_registers [dict create]
foreach pin [get_fanout -from [get_ports {link* scan_in* tsv*_rd_*}] -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [get_ports {link* scan_out* tsv*_wr_* tsv*_cmd*}] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
source $::env(PROJECT)/flow/register_clock.tcl
set core_mean [mean_clock_arrival clk_core]
puts [format "late capture: %d port registers, mean arrival %.1f ps" [dict size $port_registers] $core_mean]
proc port_room {cells} {
  set room 1.0e6
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $::port_registers $name]} {
      continue
    }
    if {[catch {mid_arrival [get_pins $name/CLK] $::corner} arrival]} {
      return 0.0
    }
    set room [expr {min($room, $::core_mean + 40.0 - $arrival)}]
  }
  return $room
}
# Late capture aims at 5 ps, which sign-off's extraction may take.
set late_margin 5.0
for {set round 1} {$round <= 3} {incr round} {
  set late [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $late_margin -group_path_count 100 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $end]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF)} $master]} {
      set launching $cell
    } elseif {[string match ICG* $master]} {
      set launching [get_cells [gated_registers $name]]
    } else {
      continue
    }
    set miss [expr {$late_margin - [get_property $path slack]}]
    lassign [expr {$miss <= 20.0 ? {BUFx2_ASAP7_75t_R 20.0} : {BUFx4_ASAP7_75t_R 35.0}}] buffer delay
    set room [port_room $launching]
    set spare [worst_from $launching]
    puts [format "late capture: %s misses by %.1f ps, launches with %.1f ps, %.1f ps to the port limit" \
      [get_full_name $end] $miss $spare $room]
    if {$spare > $delay + 10.0 && $room > $delay} {
      dict set late $name/CLK $buffer
    }
  }
  if {![dict size $late]} {
    break
  }
  set worst_before [worst_setup]
  unfill
  global_route -start_incremental
  set before [instance_names]
  dict for {name buffer} $late {
    set pin [get_pins $name]
    insert_buffer -buffer_cell $buffer -load_pins $pin -location [pin_xy $pin] \
      -buffer_name late_capture_eco -net_name late_capture_eco
  }
  lassign [place_and_route_new $before $::env(RUN_DIR)/timing_drc.rpt] cells nets
  puts "late capture round $round: $cells buffers, $nets nets routed again"
  fill
  extract 5_setup_late
  report_slack "after late capture round $round"

  # A round that loses is taken back. A later clock on a port register's
  # gate moves the mean arrival, and with it the register that the port
  # budgets count from: run 35's second round took the link outputs from
  # +3.5 to -29.2 ps so.
  if {[worst_setup] >= min($worst_before, $late_margin)} {
    continue
  }
  foreach name $before {
    set old($name) 1
  }
  set added {}
  foreach name [instance_names] {
    if {![info exists old($name)] && ![regexp {^(FILLER|DECAP)} [[[$block findInst $name] getMaster] getName]]} {
      lappend added $name
    }
  }
  unset old
  unfill
  global_route -start_incremental
  set names {}
  foreach name $added {
    set net [remove_buffer $name]
    if {$net ne ""} {
      lappend names $net
    }
  }
  route_again $names $::env(RUN_DIR)/timing_drc.rpt
  fill
  extract 5_setup_late
  report_slack "after late capture round $round taken back, [llength $added] buffers"
  break
}

# Ends that the hold stage may not slow down
set tight [open $::env(RUN_DIR)/5_setup_tight.txt w]
foreach path [find_timing_paths -path_delay max -slack_max 40.0 -group_path_count 100000 -endpoint_path_count 1] {
  puts $tight [get_full_name [get_property $path endpoint]]
}
close $tight

write_db $::env(RUN_DIR)/5_setup.odb
