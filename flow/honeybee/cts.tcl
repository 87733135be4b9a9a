# Top clock trees, then setup and hold repair on propagated clocks
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/3_place.odb

# Repair may take SLVT cells at the top, where the head's arbiters and the
# spine's long wires miss the period with LVT alone.
allow_slvt

set sdc_mode func
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Trees
# clk_core enters at the middle of the west edge. The tree is rooted at the
# spine's centre, so that no vault is favoured, and balances the top's own
# registers against each vault's insertion delay, which its timing model
# gives at its clock pin. The link slices' gates are balanced against the
# free branches, and the tree may size them. The tree is built from its
# sinks alone. Left to time the data paths as well, the builder put the
# vault pins and every register about 180 ps later on the same placement
# (latest top register 1,489.9 against 1,307.6 ps before the entry chains).
unset_dont_use {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R {*}[tree_targets 30 60] {*}[tree_untimed] \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60

# Port budgets against the built tree
# The budgets count from the register nearest the mean clock arrival, which
# the SDC picks as it is read, so it is read again once the wires have
# parasitics. Read ahead of them, it took a register 50 ps from the mean.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT)/flow/clock_balance.tcl

# Vault clock entry
# The tree balances each vault's clock pin against the vault's latest
# register (its model's max_clock_tree_path, about 390 ps), but a vault
# captures its requests on the ungated branch, about 50 ps in, and sends
# its responses from the gated tree (clock to output 440 to 500 ps). The
# top's registers then launched requests about 360 ps after the vault's
# clock pin. A chain of buffers ahead of each pin brings it to 200 ps
# before the top's registers that feed it. The requests want the pin later
# and the notices from the east columns to the head want it earlier; at
# 100 ps the notices missed by 278 ps, at 360 ps the requests by 177 ps.
# With the head's capture registers 100 ps late (below), the requests of
# run 24 missed by 326 ps at 275 ps and by 117 ps at 200 ps.
proc add_entry_buffer {v} {
  set pin u_vault$v/clk_core
  set location [[[ord::get_db_block] findITerm $pin] getAvgXY]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[lindex $location 1] / double($dbu)}]
  set y [expr {[lindex $location 2] / double($dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin] \
    -location [list $x $y] -buffer_name vault${v}_clock_entry -net_name vault${v}_clock_entry
  estimate_parasitics -placement
}
set entry_lead 200.0
for {set v 0} {$v < 8} {incr v} {
  set pin u_vault$v/clk_core
  set starts {}
  foreach path [find_timing_paths -to [get_pins u_vault$v/req_*] -path_delay max \
                  -group_path_count 200 -endpoint_path_count 1] {
    set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    regsub {/[^/]+$} $start {} register
    if {[llength [get_pins -quiet $register/CLK]] == 1} {
      lappend starts [early_arrival $register/CLK]
    }
  }
  set starts [lsort -real $starts]
  set target [expr {[lindex $starts [expr {[llength $starts] / 2}]] - $entry_lead}]
  set count 0
  while {[early_arrival $pin] < $target && $count < 40} {
    add_entry_buffer $v
    incr count
  }
  puts [format "vault %d clock pin at %.1f ps for %.1f ps, %d entry buffers" \
    $v [early_arrival $pin] $target $count]
}

# Late capture at the head
# The response buses and the notices come to the head from the columns,
# whose registers run about 130 ps behind the head's, with the vaults that
# they face. The head registers that take them, the link slices' landing
# slots and the notice registers, get their clock about 100 ps later through
# a chain of buffers; what they feed in the head has over 200 ps to spare.
# A register behind a clock gate is delayed at the gate's clock pin.
set late_loads [clock_loads [get_cells {u_link_tx*.slots* u_spine.notify_*}]]
set late_target [dict create]
dict for {net names} $late_loads {
  dict set late_target $net [expr {[early_arrival [lindex [load_pins $names] 0]] + 100.0}]
}
set late_count [delay_clock_loads $late_loads $late_target late_capture]
puts "late capture: [dict size $late_loads] clock nets, $late_count buffers"

# Port registers to the mean
# The port budgets count from the mean clock arrival over the top's
# registers, and sign-off holds the registers on link and scan ports within
# 50 ps of it at every corner. The tree clocks the head's port registers 15
# to 85 ps ahead of the mean, since the spine's registers come later. Each
# group of them that arrives early takes buffers ahead of its clock pins, or
# of the gate before it, until it comes within 20 ps of the mean at SS,
# which leaves room for the routed wires.
source $::env(PROJECT)/flow/register_clock.tcl
set arrivals [register_arrivals clk_core $corner]
set port_names {}
foreach name [port_registers] {
  if {[dict exists $arrivals $name/CLK]} {
    lappend port_names $name
  }
}
foreach scene $corners {
  set port_mean($scene) [mean_clock_arrival clk_core $scene]
  puts [format "port registers at %s before: %d, from %+.1f to %+.1f ps of the mean, %d over 50 ps; mean %.1f ps" \
    $scene {*}[port_spread $port_names $port_mean($scene) $scene 50.0] $port_mean($scene)]
}
set port_count [delay_port_groups [port_groups $port_names] [expr {$port_mean($corner) - 20.0}] $corner port_clock]
puts "port registers: $port_count buffers"
foreach scene $corners {
  puts [format "port registers at %s after: %d, from %+.1f to %+.1f ps of the mean, %d over 50 ps" \
    $scene {*}[port_spread $port_names [mean_clock_arrival clk_core $scene] $scene 50.0]]
}

detailed_placement
estimate_parasitics -placement
read_sdc $::env(PROJECT)/constraints/honeybee.sdc
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency

# Repair
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement

# Vault pins against both sides
# After repair, a vault whose requests still miss while its outputs have
# more to spare gets its pin later by one entry buffer at a time, which
# moves slack from what it sends to what it takes (vault 0 of run 24:
# requests -116.6 ps, outputs +30.8 ps). Repair then runs again.
proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    return 1.0e6
  }
  return [get_property [lindex $paths 0] slack]
}
estimate_parasitics -placement
set moved 0
for {set v 0} {$v < 8} {incr v} {
  set count 0
  while {$count < 6} {
    set taken [worst_setup -to [get_pins "u_vault$v/req_* u_vault$v/rsp_credit*"]]
    set sent [worst_setup -through [get_pins "u_vault$v/rsp_* u_vault$v/req_credit*"]]
    if {$taken >= 0.0 || $sent - $taken < 40.0} {
      break
    }
    add_entry_buffer $v
    incr count
  }
  puts [format "vault %d: requests %.1f ps, outputs %.1f ps, %d more entry buffers" $v $taken $sent $count]
  incr moved $count
}
if {$moved} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -hold -hold_margin 10
  detailed_placement
  check_placement
}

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
