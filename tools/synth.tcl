# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR [VAULT_LIB]
lassign $argv top out_dir vault_lib
set root [file normalize [file join [file dirname [info script]] ..]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir

# Slow-corner libraries: RVT first, so flops and buffers are RVT
set logic_groups {AO INVBUF OA SIMPLE}
set libs {}
foreach group $logic_groups {
  lappend libs [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach group $logic_groups {
  lappend libs [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64} {
  lappend libs $lib_dir/$macro.lib
}
if {$vault_lib ne ""} {
  lappend libs $vault_lib
}
read_liberty $libs
read_lef [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef]

# Cells
# DFFHQx4 and DFFLQx4 have no scan twin, so the flow could not swap them;
# the platform's smallest cells crowd the pins.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Sources
set sources [list $root/rtl/common/honeybee_pkg.sv]
foreach file [lsort [glob $root/rtl/common/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
if {$top eq "vault"} {
  lappend sources {*}[lsort [glob $root/rtl/vault/*.sv]]
  read_rtl -top vault -ignore_assertions $sources
} else {
  lappend sources $root/rtl/vault/vault.sv {*}[lsort [glob $root/rtl/top/*.sv]]
  read_rtl -top honeybee -ignore_assertions -blackbox vault $sources
}

# Registers pair by name with the RTL for sign-off and eqcheck
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# Register enables become clock gates, one ICG for each enable group
set_clock_gating -cells ICGx1_ASAP7_75t_R

set sdc_mode func
read_sdc -read_dir /opt/signoff $root/constraints/$top.sdc
synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

# Hints for eqcheck beside the stages: they cover the inferred clock gates
# and name the job keys that these need. The netlist is the same with them.
write_hints $out_dir/stages
