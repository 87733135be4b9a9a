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
