# Holds a placed vault (DEF) and the flow's settings to the floorplan and scan targets
source $::env(PROJECT)/flow/kit.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}

proc judge {name ok text} {
  global misses
  if {$ok} {
    puts [format "%-12s ok    %s" $name $text]
  } else {
    puts [format "%-12s MISS  %s" $name $text]
    lappend misses $name
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
judge outline [expr {abs($aspect - 2.0) <= 0.05 && abs($core_width - 213.8) <= 3.0}] \
  [format "core %.2f x %.2f um, aspect %.3f (2:1, about 213.8 x 106.9)" $core_width $core_height $aspect]

# Utilization
# Cells, taps and macros over the core. The target of 52% holds for the routed
# vault; a placed one lies lower by the tree and repair still to come.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge utilization [expr {$utilization >= 42.0 && $utilization <= 58.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; 42 to 58 placed, 52 routed)" \
    $utilization $cell_area $macro_area $core_area]

# Macros and keep-outs
# Each SRAM keeps R0 or MY, so that its M4 supply pins cross the M5 straps, and
# no row may come within 2 um of it.
set halo [expr {round(1.999 * $dbu)}]
set sram_count 0
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![string match fake* $master]} {
    continue
  }
  incr sram_count
  set orientation [$inst getOrient]
  judge orientation [expr {$orientation in {R0 MY}}] "[$inst getName] ($master) $orientation"

  set box [$inst getBBox]
  set near {}
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > [$box xMin] - $halo && [$area xMin] < [$box xMax] + $halo &&
        [$area yMax] > [$box yMin] - $halo && [$area yMin] < [$box yMax] + $halo} {
      lappend near [$row getName]
    }
  }
  judge keep-out [expr {[llength $near] == 0}] "[$inst getName]: [llength $near] rows within 2 um"
}
judge srams [expr {$sram_count == 3}] "$sram_count SRAMs (3)"

# Pin sides
# The outer (north) edge carries the TSV ports, the inner (south) edge the
# lanes, clocks, resets, ring, scan and test pins, with clk_core near its middle.
set wrong {}
set top [$die yMax]
set bottom [$die yMin]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match {VDD*} $name] || [string match {VSS*} $name]} {
    continue
  }
  set box [$term getBBox]
  set side [expr {[$box yMax] == $top ? "north" : ([$box yMin] == $bottom ? "south" : "other")}]
  set wanted [expr {[string match tsv_* $name] ? "north" : "south"}]
  if {$side ne $wanted} {
    lappend wrong "$name ($side)"
  }
  if {$name eq "clk_core"} {
    set clock_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
judge pins [expr {[llength $wrong] == 0}] \
  "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
judge clock-entry [expr {[info exists clock_x] && abs($clock_x - $middle) <= 5.0}] \
  [format "clk_core at x %.1f um, middle %.1f um" [expr {[info exists clock_x] ? $clock_x : -1}] $middle]

# Routing layers
# Signals and clocks stay on M1 to M6 in the settings, and no pin lies above M6.
set settings [read [open $::env(PROJECT)/flow/vault/floorplan.tcl]]
set layers_ok [regexp -line {^set_routing_layers -signal M\d-M(\d) -clock M\d-M(\d)} $settings -> signal_top clock_top]
set high_pins 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 6} {
        incr high_pins
      }
    }
  }
}
judge layers [expr {$layers_ok && $signal_top <= 6 && $clock_top <= 6 && $high_pins == 0}] \
  [format "signals to M%s, clocks to M%s, %d pins above M6" \
    [expr {$layers_ok ? $signal_top : "?"}] [expr {$layers_ok ? $clock_top : "?"}] $high_pins]

# Scan
# Every flop but the reset synchronizers is a scan flop on scan_en, through
# buffers and pairs of inverters at most.
proc source_port {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [expr {$inverted ? "~" : ""}][$term getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^BUF|^HB|^CKBUF} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {[source_port $enable] ne "scan_en"} {
      lappend plain "[$inst getName] (SE)"
    }
  } elseif {[string match DFF* $master] && ![string match DFFASR* $master]} {
    lappend plain [$inst getName]
  }
}
judge scan-flops [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan scan flops, [llength $plain] plain or off scan_en [lrange $plain 0 2]"
# Chains
# Each chain k is followed from scan_in[k] through scan inputs, lockup
# latches, buffers and inverters to scan_out[k]; together they hold every
# scan flop, and every chain ends in a lockup latch.
proc next_link {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        return [list port [$term getName]]
      }
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      set pin [[$sink getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB|INV|CKINV|CKBUF|AND2)} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
      if {[string match DLL* $master] && $pin eq "D"} {
        return [list latch $inst]
      }
    }
  }
  return {}
}

set chained 0
set broken {}
for {set k 0} {$k < 8} {incr k} {
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  set length 0
  set latches 0
  set last ""
  set end ""
  while {$length + $latches <= $scan} {
    lassign [next_link $net] kind what
    if {$kind eq "flop"} {
      incr length
      set net [[$what findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      incr latches
      set net [[$what findITerm Q] getNet]
    } else {
      set end $what
      break
    }
    set last $kind
  }
  incr chained $length
  if {$end ne "scan_out\[$k\]" || $last ne "latch"} {
    lappend broken $k
  }
  puts [format "%-12s       chain %d: %d flops, %d lockup latches, ends at %s" "" $k $length $latches \
    [expr {$end eq "" ? "nothing" : $end}]]
}
judge chains [expr {[llength $broken] == 0 && $chained == $scan}] \
  "$chained of $scan scan flops on 8 chains, broken: [expr {[llength $broken] ? $broken : "none"}]"

if {[llength $misses]} {
  puts "floorplan check: [llength $misses] missed ([lsort -unique $misses])"
  exit 1
}
puts "floorplan check: all met"
exit 0
