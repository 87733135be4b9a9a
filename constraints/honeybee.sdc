# Top-level constraints for both modes (times in ps, loads in fF)
#
# The mode files set sdc_mode to func or shift before this file and add the
# scan enable; the flow reads this file alone with sdc_mode func. With
# sdc_views set, ports get no driving cell. With sdc_flat set, the vaults are
# netlists within the top's rather than timing models, as in the project's
# flat timing.

if {![info exists sdc_mode]} {
  set sdc_mode func
}
if {![info exists sdc_views]} {
  set sdc_views 0
}
if {![info exists sdc_flat]} {
  set sdc_flat 0
}
set vaults {0 1 2 3 4 5 6 7}

# clk_core
if {$sdc_mode eq "func"} {
  create_clock -name clk_core -period 1000 [get_ports clk_core]
} else {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
}
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Scan bypass of the vaults' dividers and opening of the clock gates.
# test_mode is static: 0 in use, 1 in scan.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports test_mode]
}

# Divided clocks of each vault
# Each vault makes clk_d2 and clk_d4 behind its entry gate and exports them
# on its tsv_clk_d2 and tsv_clk_d4 pins, which run straight to the top's
# ports. The clocks start on those pins, and the ports carry forwarded copies.
# Flat, they start where the vault's own constraints create them, at the
# output of the bypass mux behind each divider register.
if {$sdc_mode eq "func"} {
  foreach n $vaults {
    if {$sdc_flat} {
      set d2_root [get_pins u_vault$n/u_clocks.u_d2_mux.u_mux/Y]
      set d4_root [get_pins u_vault$n/u_clocks.u_d4_mux.u_mux/Y]
    } else {
      set d2_root [get_pins u_vault$n/tsv_clk_d2]
      set d4_root [get_pins u_vault$n/tsv_clk_d4]
    }

    create_generated_clock -name clk_d2_v$n -source [get_ports clk_core] -divide_by 2 $d2_root
    set_clock_uncertainty -setup 60 [get_clocks clk_d2_v$n]
    set_clock_uncertainty -hold 8 [get_clocks clk_d2_v$n]

    create_generated_clock -name clk_d4_v$n -source [get_ports clk_core] -divide_by 4 $d4_root
    set_clock_uncertainty -setup 120 [get_clocks clk_d4_v$n]
    set_clock_uncertainty -hold 8 [get_clocks clk_d4_v$n]

    create_generated_clock -name clk_d2_v${n}_tsv -source $d2_root -divide_by 1 [get_ports tsv${n}_clk_d2]
    set_clock_uncertainty -setup 60 [get_clocks clk_d2_v${n}_tsv]
    set_clock_uncertainty -hold 8 [get_clocks clk_d2_v${n}_tsv]

    create_generated_clock -name clk_d4_v${n}_tsv -source $d4_root -divide_by 1 [get_ports tsv${n}_clk_d4]
    set_clock_uncertainty -setup 120 [get_clocks clk_d4_v${n}_tsv]
    set_clock_uncertainty -hold 8 [get_clocks clk_d4_v${n}_tsv]
  }
} else {
  # In shift each vault's bypass passes clk_core to its TSV PHY.
  foreach n $vaults {
    create_generated_clock -name clk_d2_v${n}_tsv -source [get_ports clk_core] -divide_by 1 [get_ports tsv${n}_clk_d2]
    set_clock_uncertainty -setup 30 [get_clocks clk_d2_v${n}_tsv]
    set_clock_uncertainty -hold 8 [get_clocks clk_d2_v${n}_tsv]

    create_generated_clock -name clk_d4_v${n}_tsv -source [get_ports clk_core] -divide_by 1 [get_ports tsv${n}_clk_d4]
    set_clock_uncertainty -setup 30 [get_clocks clk_d4_v${n}_tsv]
    set_clock_uncertainty -hold 8 [get_clocks clk_d4_v${n}_tsv]
  }
}

# On-chip variation
# The SRAMs have a typical view only, so their arcs get 10%. Flat, the
# vaults' SRAMs are among them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$sdc_flat} {
  set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_128x64}]
} else {
  set sram_cells [get_lib_cells */fakeregfile_128x64]
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
if {!$sdc_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# Port budgets
# The budgets count from the register nearest the clock's mean arrival. Flat,
# the vaults' registers would join that mean and move it about 100 ps later
# than at the top level, although no vault register meets a link, scan or
# ring port. There the reference is taken from the top's own registers, as
# the top level takes it.
source /opt/signoff/sdc.tcl
proc top_reference {clock} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![string match u_vault* [get_full_name $pin]] && ![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set nearest ""
  dict for {pin time} $pins {
    if {$nearest eq "" || abs($time - $mean) < $gap} {
      set nearest $pin
      set gap [expr {abs($time - $mean)}]
    }
  }
  list -clock $clock -reference_pin $nearest
}
# The layout's timing ECO and finish name in port_reference the register
# that the helper below picks in OpenROAD on the layout's extraction (see
# the flow's ECO scripts), since the place-and-route tool runs another
# branch of the helper, which picks another register. Without it, as at
# sign-off and in the hand-off, the helper picks.
if {$sdc_flat} {
  set core_outside [top_reference clk_core]
} elseif {[info exists ::port_reference]} {
  set core_outside [list -clock clk_core -reference_pin [get_pins $::port_reference]]
} else {
  set core_outside [at_mean_arrival clk_core]
}

set link_inputs [get_ports {link*_rx_valid link*_rx_data* link*_tx_ready}]
set link_outputs [get_ports {link*_rx_ready link*_tx_valid link*_tx_data*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

# Links, west edge
set outside $core_outside
set_input_delay {*}$outside -max 500 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 500 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# TSV ports, over each vault's outer edge
# The PHY takes its clocks from the exported clock ports, so the budgets count
# from the forwarded clocks there. In shift these carry clk_core through the
# vaults' bypass.
foreach n $vaults {
  set tsv_read [get_ports [list tsv${n}_rd_valid tsv${n}_rd_data*]]
  set tsv_write [get_ports [list tsv${n}_wr_valid tsv${n}_wr_data*]]
  set tsv_command [get_ports tsv${n}_cmd*]

  set_input_delay -clock clk_d2_v${n}_tsv -max 800 $tsv_read
  set_input_delay -clock clk_d2_v${n}_tsv -min 0 $tsv_read
  set_output_delay -clock clk_d2_v${n}_tsv -max 900 $tsv_write
  set_output_delay -clock clk_d2_v${n}_tsv -min 0 $tsv_write
  set_output_delay -clock clk_d4_v${n}_tsv -max 1600 $tsv_command
  set_output_delay -clock clk_d4_v${n}_tsv -min 0 $tsv_command
}

# TSV ports through a vault's timing model
# A vault's Liberty model hangs every TSV arc on its clk_core pin, although
# the registers behind these pins run on clk_d2 or clk_d4. The model's
# exported clock pins carry the vault's own latency, so the forwarded clocks
# arrive as they do in the layout, and only the edges need moving. Each TSV
# path gets the divided clock's period from the clk_core edge at which that
# clock rises, and hold stays on that edge. The vault's registers behind
# these pins run on clk_d2 and clk_d4, and the vault's own sign-off and the
# project's flat timing time the same paths on those clocks with no
# exception, which is what shows these multicycles to be true. The top
# testbench's DRAM models assert that each of these ports changes only in the
# clk_core cycle after a rising edge of its own exported clock.
if {!$sdc_flat && $sdc_mode eq "func"} {
  foreach n $vaults {
    set tsv_read [get_ports [list tsv${n}_rd_valid tsv${n}_rd_data*]]
    set tsv_write [get_ports [list tsv${n}_wr_valid tsv${n}_wr_data*]]
    set tsv_command [get_ports tsv${n}_cmd*]

    set_multicycle_path 2 -setup -end -from $tsv_read -to [get_clocks clk_core]
    set_multicycle_path 1 -hold -end -from $tsv_read -to [get_clocks clk_core]
    set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -to $tsv_write
    set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -to $tsv_write
    set_multicycle_path 4 -setup -start -from [get_clocks clk_core] -to $tsv_command
    set_multicycle_path 3 -hold -start -from [get_clocks clk_core] -to $tsv_command
  }
}

# Scan, west edge: half the period each way
# Chains 0 to 6 shift on clk_core, chain 7 (the ring registers) on clk_ring.
# Every chain leaves through a lockup latch that passes the last bit on the
# falling edge, half a period late, so a scan output keeps 1 ns inside and
# hands 4 ns to the tester.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set outside $core_outside
if {$sdc_mode eq "func"} {
  set_input_delay {*}$outside -max 500 $core_scan_in
  set_input_delay {*}$outside -min 0 $core_scan_in
  set_output_delay {*}$outside -max 500 $core_scan_out
  set_output_delay {*}$outside -min 0 $core_scan_out

  # Each chain leaves through a lockup latch that opens on the falling edge
  # and an AND with scan_en. The mode files hold scan_en, which makes the
  # scan outputs constant in use. The flow reads this file alone with scan_en
  # free, and there the scan outputs are false paths, because in use they
  # carry nothing. A vault's timing model can't show that its scan outputs
  # are constant, so the hops out of each vault get a second cycle rather
  # than a false path, and the scan inputs they reach stay constrained.
  if {![info exists scan_en_held]} {
    set_false_path -to $core_scan_out
  }
  if {!$sdc_flat} {
    set_multicycle_path 2 -setup -through [get_pins u_vault*/scan_out*]
    set_multicycle_path 1 -hold -through [get_pins u_vault*/scan_out*]
  }
} else {
  set_input_delay {*}$outside -max 5000 $core_scan_in
  set_input_delay {*}$outside -min 0 $core_scan_in
  set_output_delay {*}$outside -max 4000 $core_scan_out
  set_output_delay {*}$outside -min 0 $core_scan_out
}

# Ring, west edge
if {$sdc_flat} {
  set outside [top_reference clk_ring]
} else {
  set outside [at_mean_arrival clk_ring]
}
set_input_delay {*}$outside -max 5000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 5000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# Resets
# Both reset pins assert asynchronously and are released through the reset
# synchronizers of each level, so no clock times them. Their wires cross the
# die to the far vaults (about 700 um), so they are bounded to two clk_core
# periods, and hold is dropped because the synchronizer's second stage takes
# up the release.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# clk_ring crossings
# The top's ring node crosses to clk_core only through two-flop
# synchronizers: link configuration as a held word qualified by a toggle,
# discard counts as Gray code that moves one step a cycle at most. Only the
# spread within a word matters, so each path is bounded to one clk_core
# period and its hold check, which means nothing between unrelated clocks, is
# dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
