# Vault partition constraints for both modes (times in ps, loads in fF)
#
# The mode files set sdc_mode to func or shift before this file and add the
# scan enable. The flow reads this file alone with sdc_mode func, so that scan
# shift paths get hold repair too. With sdc_views set, ports get no driving
# cell, because a timing model would count the slow cell into every arc.

if {![info exists sdc_mode]} {
  set sdc_mode func
}
if {![info exists sdc_views]} {
  set sdc_views 0
}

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

# Scan bypass of the dividers. test_mode is static: 0 in use, so the dividers
# drive clk_d2 and clk_d4; 1 in scan, so the bypass muxes pass clk_core.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports test_mode]
}

# clk_d2 and clk_d4
# Both start at the output of the scan bypass mux behind each divider
# register, since the tree builder can't start at a register's own output.
if {$sdc_mode eq "func"} {
  set d2_root [get_pins u_clocks.u_d2_mux.u_mux/Y]
  set d4_root [get_pins u_clocks.u_d4_mux.u_mux/Y]

  create_generated_clock -name clk_d2 -source [get_ports clk_core] -divide_by 2 $d2_root
  set_clock_uncertainty -setup 60 [get_clocks clk_d2]
  set_clock_uncertainty -hold 8 [get_clocks clk_d2]

  create_generated_clock -name clk_d4 -source [get_ports clk_core] -divide_by 4 $d4_root
  set_clock_uncertainty -setup 120 [get_clocks clk_d4]
  set_clock_uncertainty -hold 8 [get_clocks clk_d4]

  # Forwarded to the TSV PHY
  create_generated_clock -name clk_d2_tsv -source $d2_root -divide_by 1 [get_ports tsv_clk_d2]
  set_clock_uncertainty -setup 60 [get_clocks clk_d2_tsv]
  set_clock_uncertainty -hold 8 [get_clocks clk_d2_tsv]

  create_generated_clock -name clk_d4_tsv -source $d4_root -divide_by 1 [get_ports tsv_clk_d4]
  set_clock_uncertainty -setup 120 [get_clocks clk_d4_tsv]
  set_clock_uncertainty -hold 8 [get_clocks clk_d4_tsv]
} else {
  # In shift the bypass passes clk_core to the TSV PHY.
  create_generated_clock -name clk_d2_tsv -source [get_ports clk_core] -divide_by 1 [get_ports tsv_clk_d2]
  set_clock_uncertainty -setup 30 [get_clocks clk_d2_tsv]
  set_clock_uncertainty -hold 8 [get_clocks clk_d2_tsv]

  create_generated_clock -name clk_d4_tsv -source [get_ports clk_core] -divide_by 1 [get_ports tsv_clk_d4]
  set_clock_uncertainty -setup 30 [get_clocks clk_d4_tsv]
  set_clock_uncertainty -hold 8 [get_clocks clk_d4_tsv]
}

# On-chip variation
# The SRAM macros have a typical view only, so their arcs get 10%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
if {!$sdc_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# Port budgets
#
# Every vault port but the clocks, resets and scan pins is registered inside
# the vault, so the budgets below leave the vault only its pin-to-register wire
# and hand the rest of each cycle to the top.
#
# Spine lanes (clk_core). The column registers of the spine stand within about
# 60 um of the inner edge: clock-to-output 60 ps, a buffered wire of 80 ps and
# up to 100 ps of skew to the mean arrival, so the top needs about 250 ps. The
# requests get 500 ps, as the link ports do, which leaves 470 ps inside after
# the uncertainty. Each column counts its vaults' unanswered headers from
# rsp_valid, rsp_sop and the header in rsp_data ahead of its registers, with
# an adder and wire that take about 600 ps at the slow corner, so the vault's
# outputs get 250 ps (an output delay of 750 ps), tighter than the block's
# budget of 500 ps.
#
# TSV (clk_d2, clk_d4). The top passes the TSV ports straight over the outer
# edge with a few um of wire, so the vault takes the block's budgets unchanged:
# read data 800 ps in, write data 900 ps out, commands 1600 ps out. Hold on
# the read data is budgeted from 60 ps before the mean arrival. At the top
# the read registers sit at the end of a tree about 1.1 ns long, where 5% of
# variation moves their clock by about 55 ps, against some 25 ps on the
# vault's own tree, and flat timing of the routed levels read hold 48 to
# 51 ps short there in every vault.
#
# Ring (clk_ring). The ring runs from vault to vault through the top, the
# longest hop (vault 3 to vault 4) over about 600 um of buffered wire, some
# 400 ps. The vault keeps the block's 5000 ps each way.
#
# Scan. Chains 0 to 6 shift on clk_core and chain 7, which holds the ring
# registers, on clk_ring. Half the period each way; the top strings the
# chains from vault to vault like the ring. Every chain ends in a lockup
# latch that passes the last bit on the falling edge, half a period late, so
# a scan output keeps 1 ns inside and hands 4 ns to the top.
source /opt/signoff/sdc.tcl

set spine_inputs [get_ports {req_valid* req_sop* req_data* rsp_credit*}]
set spine_outputs [get_ports {req_credit* rsp_valid* rsp_sop* rsp_link* rsp_data*}]
set tsv_read [get_ports {tsv_rd_valid tsv_rd_data*}]
set tsv_write [get_ports {tsv_wr_valid tsv_wr_data*}]
set tsv_command [get_ports {tsv_cmd*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set tsv_read_early -60

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 750 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

if {$sdc_mode eq "func"} {
  set outside [at_mean_arrival clk_d2]
  set_input_delay {*}$outside -max 800 $tsv_read
  set_input_delay {*}$outside -min $tsv_read_early $tsv_read
  set_output_delay {*}$outside -max 900 $tsv_write
  set_output_delay {*}$outside -min 0 $tsv_write

  set outside [at_mean_arrival clk_d4]
  set_output_delay {*}$outside -max 1600 $tsv_command
  set_output_delay {*}$outside -min 0 $tsv_command

  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -max 500 $core_scan_in
  set_input_delay {*}$outside -min 0 $core_scan_in
  set_output_delay {*}$outside -max 500 $core_scan_out
  set_output_delay {*}$outside -min 0 $core_scan_out

  # Each chain leaves through a lockup latch that opens on the falling edge
  # and an AND with scan_en. The mode files hold scan_en, which makes the
  # scan outputs constant in use. The flow reads this file alone with scan_en
  # free, and there the scan outputs are false paths, because in use they
  # carry nothing.
  if {![info exists scan_en_held]} {
    set_false_path -to $core_scan_out
  }
} else {
  # In shift the TSV registers stay on the divided trees, whose bypass
  # inputs carry the dividers' delay, about 100 ps after the clk_core mean.
  # Their budgets count from the clocks forwarded to the PHY, as at the top.
  set_input_delay -clock clk_d2_tsv -max 800 $tsv_read
  set_input_delay -clock clk_d2_tsv -min $tsv_read_early $tsv_read
  set_output_delay -clock clk_d2_tsv -max 900 $tsv_write
  set_output_delay -clock clk_d2_tsv -min 0 $tsv_write
  set_output_delay -clock clk_d4_tsv -max 1600 $tsv_command
  set_output_delay -clock clk_d4_tsv -min 0 $tsv_command

  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -max 5000 $core_scan_in
  set_input_delay {*}$outside -min 0 $core_scan_in
  set_output_delay {*}$outside -max 4000 $core_scan_out
  set_output_delay {*}$outside -min 0 $core_scan_out
}

set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 5000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# Resets
# Both reset pins assert asynchronously and are released through reset
# synchronizers, so no clock times them. Their wire to the synchronizers is
# bounded to one period of the faster clock, and hold is dropped because the
# release is taken up by the synchronizer's second stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# clk_ring crossings
# Every crossing between clk_ring and clk_core goes through two-flop
# synchronizers: configuration as a held word qualified by a toggle, error
# counts as Gray code that moves one step a cycle at most. Only the spread
# within a word matters, so each path is bounded to one clk_core period and
# its hold check, which means nothing between unrelated clocks, is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
