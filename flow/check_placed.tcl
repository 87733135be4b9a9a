# Placed-design checks for CI, one mode a session: constraints, macros, supplies
source $::env(PROJECT)/flow/kit.tcl
read_db $::env(RUN_DIR)/3_place.odb
set level $::env(LEVEL)
set mode $::env(MODE)
set failures 0

# Constraints
# Every warning of check_setup fails, but the forwarded clock ports: they end
# clock trees, not data paths, and the clock checks judge them. A name in the
# SDC that matches nothing warns while the file is read; make searches the log
# for that.
read_sdc $::env(PROJECT)/constraints/${level}_${mode}.sdc
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend forwarded [get_property $source full_name]
    }
  }
}
foreach line [split $setup_report "\n"] {
  set name [string trim $line]
  if {[string match "Warning:*" $line] || $name eq "" || $name in $forwarded} {
    continue
  }
  puts "CONSTRAINT-MISSING $name"
  incr failures
}

# Macros
# Every macro lies inside the core, on the site grid, and overlaps no other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "MACRO-ILLEGAL [$inst getName] lies outside the core or is not placed"
    incr failures
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] &&
        [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      puts "MACRO-ILLEGAL [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
}
check_placement -verbose

# Supplies
# Every supply pin of every instance is on a net, and each net forms one grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "SUPPLY-OPEN [$inst getName]/[[$iterm getMTerm] getName]"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

puts "placed-design failures: $failures"
if {$failures > 0} {
  exit 1
}
