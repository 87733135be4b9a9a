# Top timing ECO, setup at SS: SLVT twins, then the routed repair
source $::env(PROJECT)/flow/honeybee/eco_common.tcl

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

fill
extract 5_setup_before
report_slack "after routing"

# Setup: SLVT twins
# Each cell on a path under the margin takes its SLVT twin, which has the
# same footprint, so no wire moves and the extraction stays valid. Flops,
# clock gates and the clock tree keep their cells.
set setup_margin 20.0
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

# Ends that the hold stage may not slow down
set tight [open $::env(RUN_DIR)/5_setup_tight.txt w]
foreach path [find_timing_paths -path_delay max -slack_max 40.0 -group_path_count 100000 -endpoint_path_count 1] {
  puts $tight [get_full_name [get_property $path endpoint]]
}
close $tight

write_db $::env(RUN_DIR)/5_setup.odb
