# Top timing ECO, hold survey at FF: the hold that each repair buffer leaves
source $::env(PROJECT)/flow/honeybee/eco_common.tcl

fill
extract 5_survey

# One line a buffer: name, worst hold slack through it and its delay, then
# each end whose hold through it would fall under 30 ps without it, with
# that end's hold slack
set file [open $::env(RUN_DIR)/5_hold_survey.txt w]
set count 0
set shared 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set slack [get_property [get_pins $name/Y] slack_min]
  set delay [buffer_delay $name]
  if {![string is double -strict $slack] || $delay eq ""} {
    continue
  }
  set line [format "%s %.2f %.2f" $name $slack $delay]
  if {$slack - $delay < 30.0} {
    foreach path [find_timing_paths -path_delay min -through [get_pins $name/Y] \
                    -slack_max [expr {$delay + 30.0}] -group_path_count 200 -endpoint_path_count 1] {
      append line [format " %s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    incr shared
  }
  puts $file $line
  incr count
}
close $file
puts "hold survey at $corner: $count buffers, $shared with ends under 30 ps behind them"
