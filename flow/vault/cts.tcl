# Vault clock trees, then setup and hold repair on propagated clocks
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/3_place.odb

set sdc_mode func
read_sdc $::env(PROJECT)/constraints/vault.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Trees
# clk_core feeds the ungated branch and the entry gate at the middle of the
# spine edge; the entry gate feeds the gated tree and the dividers, whose
# bypass muxes start the clk_d2 and clk_d4 trees and the two export buffers.
# The leaf gates that synthesis inferred are balanced against the free
# branches. Skew is bounded, so the tree spends none of it on data paths,
# because the converters and the command registers see every ps of it.
# The tree may size the clock gates, which synthesis left at the smallest
# drive, so most of them drive their registers without a buffer.
unset_dont_use {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R {*}[tree_targets 30 60] \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60

# Dividers ahead of the gated tree
# The dividers take the entry gate's output directly, so the clk_d2 and
# clk_d4 trees start early and end level with the gated clk_core tree at the
# converters and the command registers.
set block [ord::get_db_block]
set gate_net [[[$block findInst u_clocks.u_entry_gate.u_icg] findITerm GCLK] getNet]
# The lockup latch behind them in their scan chain moves with them.
foreach divider [get_cells u_clocks.divide*] {
  set flop [$block findInst [get_full_name $divider]]
  set moved [list $flop]
  foreach sink [[[$flop findITerm QN] getNet] getITerms] {
    if {[string match scan_lockup* [[$sink getInst] getName]]} {
      lappend moved [$sink getInst]
    }
  }
  foreach inst $moved {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $gate_net
  }
}

# Tree buffers that fed only the dividers now drive nothing, and go.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "removed [$inst getName], which drove nothing"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/vault.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT)/flow/clock_balance.tcl

# Scan bypass
# In shift the bypass muxes pass the gated clk_core straight to the divided
# trees, about 120 ps sooner than the dividers do in use, which would put
# the divided registers that far ahead of the clk_core registers that the
# crossing balance below moves. Each bypass input gets the divider's delay
# through buffers, so the crossings line up in both modes. The muxes are
# kept as placed, so they are freed for the edit alone.
foreach mux {u_clocks.u_d2_mux.u_mux u_clocks.u_d4_mux.u_mux} {
  set bypass [get_pins $mux/B1]
  set divided [get_property [get_pins $mux/A1] arrival_max_rise]
  unset_dont_touch [get_cells $mux]
  set count 0
  while {[get_property $bypass arrival_max_rise] < $divided - 20.0 && $count < 6} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $bypass -buffer_name scan_bypass -net_name scan_bypass
    estimate_parasitics -placement
    incr count
  }
  set_dont_touch [get_cells $mux]
  puts [format "%s: bypass input at %.1f ps for %.1f ps, %d buffers" \
    $mux [get_property $bypass arrival_max_rise] $divided $count]
}

# Crossing balance
# The divided trees start behind a divider and its bypass mux, about 170 ps
# after the entry gate, and their registers in the converters and the
# command scheduler came up to 120 ps after the clk_core registers that they
# exchange data with (run 24V: clk_d2 at 455 ps, clk_d4 at 412 ps, those
# clk_core registers at 334 to 369 ps, SS). Those clk_core registers get
# their clock later through a chain of buffers, to within about 20 ps before
# the mean of the divided registers of their kind; a register behind a clock
# gate is delayed at the gate's clock pin. The tree then holds the crossing
# skew that the review table allows (R14).
proc register_clocks {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin eq ""} {
    return {}
  }
  lmap clock [get_property $pin clocks] {get_full_name $clock}
}
set divided_arrivals [dict create clk_d2 {} clk_d4 {}]
set crossing_partners [dict create clk_d2 {} clk_d4 {}]
foreach cell [get_cells {u_rd_convert.* u_wr_convert.* u_sched.*}] {
  set clocks [register_clocks $cell]
  set clock [lindex $clocks 0]
  if {[llength $clocks] != 1 || $clock ni {clk_d2 clk_d4}} {
    continue
  }
  if {[string match u_sched.* [get_full_name $cell]] && $clock ne "clk_d4"} {
    continue
  }
  dict lappend divided_arrivals $clock [early_arrival [get_pins [get_full_name $cell]/CLK] $clock]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */CLK]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set neighbours [concat [get_fanin -to [get_pins $inputs] -startpoints_only] \
                    [get_fanout -from $outputs -endpoints_only]]
  foreach pin $neighbours {
    set other [get_cells -quiet -of_objects $pin]
    if {$other ne "" && [register_clocks $other] eq "clk_core"} {
      dict lappend crossing_partners $clock [get_full_name $other]
    }
  }
}
set crossing_target [dict create]
set crossing_loads [dict create]
foreach clock {clk_d4 clk_d2} {
  set arrivals [dict get $divided_arrivals $clock]
  if {![llength $arrivals]} {
    error "crossing balance: no $clock registers in the converters or the scheduler"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set partners [lsort -unique [dict get $crossing_partners $clock]]
  puts [format "crossing balance: %d %s registers at %.1f ps on average, %d clk_core partners" \
    [llength $arrivals] $clock $mean [llength $partners]]
  dict for {net names} [clock_loads [get_cells $partners]] {
    set target [expr {$mean - 20.0}]
    if {[dict exists $crossing_target $net]} {
      set target [expr {min($target, [dict get $crossing_target $net])}]
    }
    dict set crossing_target $net $target
    foreach name $names {
      if {![dict exists $crossing_loads $net] || $name ni [dict get $crossing_loads $net]} {
        dict lappend crossing_loads $net $name
      }
    }
  }
}
set crossing_count [delay_clock_loads $crossing_loads $crossing_target crossing_balance]
puts "crossing balance: [dict size $crossing_loads] clock nets, $crossing_count buffers"
detailed_placement
estimate_parasitics -placement
read_sdc $::env(PROJECT)/constraints/vault.sdc
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency

# Repair
# Hold is padded 10 ps past its limit, because hold inside the vault reads a
# few ps worse once the top's tree drives it.
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement

# Timing at the slow corner, propagated clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area

global_connect
write_db $::env(RUN_DIR)/4_cts.odb
