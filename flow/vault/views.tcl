# Vault views for the top: abstract LEF and a timing model at one corner
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/$::env(STAGE).odb

# One corner a session, or the fast model would take the slow clock-to-output.
# The ports get no driving cell, which the model would count into every arc.
set sdc_mode func
set sdc_views 1
# The model keeps the scan outputs' arcs, which the top times.
set scan_en_held 1
set ::clock_tree_built [expr {$::env(STAGE) ne "3_place"}]
read_sdc $::env(PROJECT)/constraints/vault.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RUN_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

set model $::env(VIEWS_DIR)/vault_$corner.lib
write_timing_model -library_name vault_$corner $model

# Exported clock arcs
# The model gives tsv_clk_d2 and tsv_clk_d4 no arc from clk_core, so the top
# would see the divided clocks leave the vault with no latency, about 400 ps
# before the registers behind the TSV ports. Each exported clock gets a
# clock-to-output arc with its measured latency instead, early and late in
# two arcs, over the clock pin's transition. The top's derates then apply to
# it as to every other arc of the model.
unset_timing_derate
set transitions {0 20 40 80 160 320}
set arcs {}
foreach {port clock} {tsv_clk_d2 clk_d2_tsv tsv_clk_d4 clk_d4_tsv} {
  set fall_edge [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach side {min max} {
    set rise {}
    set fall {}
    foreach transition $transitions {
      set_input_transition $transition [get_ports clk_core]
      lappend rise [format %.2f [get_property [get_ports $port] arrival_${side}_rise]]
      lappend fall [format %.2f [expr {[get_property [get_ports $port] arrival_${side}_fall] - $fall_edge}]]
    }
    set rise_slew [format %.2f [get_property [get_ports $port] slew_${side}_rise]]
    set fall_slew [format %.2f [get_property [get_ports $port] slew_${side}_fall]]
    dict lappend arcs $port [string map [list RISE [join $rise ,] FALL [join $fall ,] RSLEW $rise_slew FSLEW $fall_slew] {
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(clock_export) {
          values("RISE");
        }
        rise_transition(scalar) {
          values("RSLEW");
        }
        cell_fall(clock_export) {
          values("FALL");
        }
        fall_transition(scalar) {
          values("FSLEW");
        }
      }}]
  }
}

set file [open $model]
set text [read $file]
close $file
set template "  lu_table_template(clock_export) \{\n    variable_1 : input_net_transition;\n    index_1(\"[join $transitions ,]\");\n  \}\n"
set at [string first "  lu_table_template(" $text]
set text [string range $text 0 $at-1]$template[string range $text $at end]
dict for {port groups} $arcs {
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "views: the model has no pin $port"
  }
  set at [string first "\n    \}\n" $text $start]
  set text [string range $text 0 $at-1][join $groups {}][string range $text $at end]
}
set file [open $model w]
puts -nonewline $file $text
close $file

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/vault.lef
}
