# Setup and hold of the whole block flat across its levels, one corner and mode a session
source $::env(PROJECT)/flow/kit.tcl
set mode $::env(MODE)
set vaults {0 1 2 3 4 5 6 7}
set build $::env(PROJECT)/build
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc input_file {name default} {
  set path $default
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set path $::env($name)
  }
  if {![file readable $path]} {
    puts "FAIL $name: $path is missing"
    puts "flat timing $::mode $::corner: FAIL (input missing)"
    exit 1
  }
  return $path
}

# Netlists
# The vault's module is read once and linked under each of the eight
# instances. Hierarchy is kept, so each vault's SPEF can be read under its
# own instance.
set vault_netlist [input_file VAULT_NETLIST $build/vault/6_final.v]
set top_netlist [input_file TOP_NETLIST $build/honeybee/6_final.v]
read_verilog $vault_netlist
read_verilog $top_netlist
link_design -hier honeybee
puts "netlists: $top_netlist, $vault_netlist (x[llength $vaults])"

# Parasitics
# VAULT_SPEF_N, where set, replaces VAULT_SPEF for instance u_vaultN alone.
set top_spef [input_file TOP_SPEF $build/honeybee/6_final_$corner.spef]
read_spef $top_spef
puts "parasitics: honeybee $top_spef"
foreach n $vaults {
  set spef [input_file VAULT_SPEF $build/vault/6_final_$corner.spef]
  if {[info exists ::env(VAULT_SPEF_$n)]} {
    set spef [input_file VAULT_SPEF_$n ""]
  }
  read_spef -path u_vault$n $spef
  puts "parasitics: u_vault$n $spef"
}

# Loads on a driver's net, other than pins of its own cell
proc wire_loads {driver} {
  set instance ""
  if {![get_property $driver is_port]} {
    set instance [get_cells -quiet -of_objects $driver]
  }
  set count 0
  foreach pin [get_fanout -from $driver -pin_levels 1] {
    if {[get_cells -quiet -of_objects $pin] ne $instance} {
      incr count
    }
  }
  return $count
}

# Every driver with a load must have parasitics. Tie cells and drivers left
# without loads by repair are not in the extracted files.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_ports -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    fail "parasitics: unannotated driver $name not found in the netlist"
    continue
  }
  foreach driver $pin {
    set instance ""
    if {![get_property $driver is_port]} {
      set instance [get_cells -quiet -of_objects $driver]
    }
    if {$instance ne "" && [string match "TIE*" [get_property $instance ref_name]]} {
      continue
    }
    if {[wire_loads $driver] > 0} {
      lappend missing [get_full_name $driver]
    }
  }
}
foreach region [concat [list {}] [lmap n $vaults { string cat u_vault$n / }]] {
  set names {}
  foreach name $missing {
    if {($region eq "" && ![string match "u_vault*" $name]) ||
        ($region ne "" && [string match "$region*" $name])} {
      lappend names $name
    }
  }
  if {[llength $names]} {
    set level [expr {$region eq "" ? "honeybee" : [string trimright $region /]}]
    fail "parasitics: [llength $names] driver(s) with loads in $level have none, first [lindex $names 0]"
  }
}

# Clocks
# A netlist with a clock tree in every level is timed with propagated clocks,
# and the port budgets then count from the registers' mean arrival. Without
# one, as in the placed netlists, the clocks stay ideal. A level without a
# tree has thousands of sinks on one net, where a built tree's leaves drive a
# few dozen at most. The walk over a net stops at a vault's pins, so each
# level is walked from its own clock pin.
set untreed {}
foreach root [concat [get_ports clk_core] [get_pins [lmap n $vaults { string cat u_vault$n/clk_core }]]] {
  set widest 0
  set widest_pin ""
  foreach pin [get_fanout -from $root -trace_arcs all] {
    if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} {
      continue
    }
    set loads [wire_loads $pin]
    if {$loads > $widest} {
      set widest $loads
      set widest_pin [get_full_name $pin]
    }
  }
  if {$widest > 200} {
    lappend untreed "[get_full_name $root] ($widest_pin drives $widest clock pins)"
  }
}
set clock_tree_built [expr {[llength $untreed] == 0}]
if {$clock_tree_built} {
  set clocks propagated
  puts "clocks: propagated"
} else {
  set clocks ideal
  puts "clocks: ideal, no clock tree behind [join $untreed {, }]"
}

# Constraints
# Any warning while the constraints are read means a name that matches
# nothing or a command that does nothing. The count of nets without
# parasitics comes with the first timing update and was judged above.
set sdc $::env(PROJECT)/constraints/honeybee_flat_$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc [input_file FLAT_SDC ""]
}
puts "constraints: $sdc"
sta::redirect_string_begin
read_sdc $sdc
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {warning|error} $line] && ![string match "*STA-3366*" $line]} {
    fail "constraints: [string trim $line]"
  }
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every endpoint is timed and every clock reaches what it should. The
# forwarded clock ports end clock paths, not data paths, so they are left
# out of the unconstrained endpoints.
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      lappend forwarded [get_full_name $source]
    }
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
set kind ""
foreach line [split $setup_report "\n"] {
  set name [string trim $line]
  if {[string match "Warning:*" $name]} {
    set kind [string range $name 9 end]
    continue
  }
  if {$name eq "" || [string match {\[*} $name] || $name in $forwarded} {
    continue
  }
  fail "check_setup: $name ($kind)"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_full_name [get_property $clock sources]] in $forwarded} {
    continue
  }
  set registers [llength [all_registers -clock $clock]]
  puts [format "clock %-16s %8.1f ps %7d registers" $name [get_property $clock period] $registers]
  if {$registers == 0} {
    fail "clock $name reaches no register"
  }
}

# Slack by clock group
# find_timing_paths gives one list for each path group, so the worst of a
# selection is taken over all of them.
proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc group_slack {group delay} {
  set end [worst_end -path_group [list $group] -path_delay $delay]
  if {$end eq ""} {
    return [list "" 0.0 0]
  }
  set worst [get_property $end slack]
  set total 0.0
  set count 0
  if {$worst < 0} {
    foreach end [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $end slack]}]
      incr count
    }
  }
  return [list $worst $total $count]
}

puts ""
puts "flat timing $mode $corner, $clocks clocks (ps)"
puts [format "%-20s %10s %12s %6s %10s %12s %6s" group setup_wns setup_tns fails hold_wns hold_tns fails]
set totals {max {"" 0.0 0} min {"" 0.0 0}}
foreach group [sta::path_group_names] {
  set row {}
  foreach delay {max min} {
    lassign [group_slack $group $delay] worst total count
    lappend row $worst $total $count
    lassign [dict get $totals $delay] all_worst all_total all_count
    if {$worst ne "" && ($all_worst eq "" || $worst < $all_worst)} {
      set all_worst $worst
    }
    dict set totals $delay [list $all_worst [expr {$all_total + $total}] [expr {$all_count + $count}]]
  }
  if {[lindex $row 0] eq "" && [lindex $row 3] eq ""} {
    continue
  }
  puts [format "%-20s %10s %12.1f %6d %10s %12.1f %6d" $group \
    [expr {[lindex $row 0] eq "" ? "-" : [format %.1f [lindex $row 0]]}] [lindex $row 1] [lindex $row 2] \
    [expr {[lindex $row 3] eq "" ? "-" : [format %.1f [lindex $row 3]]}] [lindex $row 4] [lindex $row 5]]
}
foreach delay {max min} check {setup hold} {
  lassign [dict get $totals $delay] worst total count
  puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $mode $corner $worst $total $count]
  if {$worst < 0} {
    fail "$check slack $worst ps, $count endpoints"
  }
}

# TSV ports against each vault's own clocks
# Each TSV interface must be timed, at the vault's registers against the
# divided clock of its vault in func (clk_core through the bypass in shift),
# and at the port against the forwarded clock there.
puts ""
puts [format "%-8s %-8s %-12s %10s %10s" vault tsv clock setup hold]
foreach n $vaults {
  foreach tsv {rd wr cmd} {
    switch $tsv {
      rd  { set ports [get_ports [list tsv${n}_rd_valid tsv${n}_rd_data*]]; set side -from; set clock clk_d2_v$n }
      wr  { set ports [get_ports [list tsv${n}_wr_valid tsv${n}_wr_data*]]; set side -to; set clock clk_d2_v$n }
      cmd { set ports [get_ports tsv${n}_cmd*]; set side -to; set clock clk_d4_v$n }
    }
    set forwarded ${clock}_tsv
    if {$mode eq "shift"} {
      set clock clk_core
    }
    if {$tsv eq "rd"} {
      set expected [dict create startpoint_clock $forwarded endpoint_clock $clock]
    } else {
      set expected [dict create startpoint_clock $clock endpoint_clock $forwarded]
    }
    set slacks {}
    foreach delay {max min} {
      set end [worst_end $side $ports -path_delay $delay]
      if {$end eq ""} {
        fail "tsv$n $tsv: no $delay path"
        lappend slacks -
        continue
      }
      foreach side_clock {startpoint_clock endpoint_clock} {
        set found [get_name [get_property $end $side_clock]]
        if {$found ne [dict get $expected $side_clock]} {
          fail "tsv$n $tsv: $delay path timed on $found, not [dict get $expected $side_clock]"
        }
      }
      lappend slacks [format %.1f [get_property $end slack]]
    }
    puts [format "%-8s %-8s %-12s %10s %10s" u_vault$n $tsv $clock {*}$slacks]
  }
}

# Spine ports and paths inside each vault
puts ""
puts [format "%-8s %12s %12s %12s %12s" vault spine_setup spine_hold inside_setup inside_hold]
foreach n $vaults {
  set spine [get_pins [lmap port {req_valid* req_sop* req_data* req_credit* rsp_valid* rsp_sop* rsp_link* rsp_data* rsp_credit*} {
    string cat u_vault$n/ $port
  }]]
  set inside [get_cells u_vault$n/*]
  set row {}
  foreach selection [list [list -through $spine] [list -to $inside]] {
    foreach delay {max min} {
      set end [worst_end {*}$selection -path_delay $delay]
      if {$end eq ""} {
        fail "u_vault$n: no $delay path [lindex $selection 0] its [expr {[lindex $selection 0] eq "-to" ? "cells" : "spine pins"}]"
        lappend row -
      } else {
        lappend row [format %.1f [get_property $end slack]]
      }
    }
  }
  puts [format "%-8s %12s %12s %12s %12s" u_vault$n {*}$row]
}

# Worst paths
puts ""
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout}

if {[llength $failures]} {
  puts "flat timing $mode $corner: FAIL ([llength $failures] failure(s))"
  exit 1
}
puts "flat timing $mode $corner: PASS"
