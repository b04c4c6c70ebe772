# Insertion delay and skew from the top's clk port to every flop and SRAM clock pin, flat across both levels

set work $::env(CHECK_WORK)
set mode $::env(MODE)
file mkdir $work
source scripts/flat_link.tcl

# Constraints with the built trees, and early and late paths apart with reconvergence pessimism removed
set ::clock_tree_built 1
read_sdc constraints/cfs_top_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Sinks of clk: register clock pins of both levels and the clock pins of every SRAM
set clock [get_clocks clk]
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin direction] eq "input" && $clock in [get_property $pin clocks]} {
      dict set sinks [get_full_name $pin] $pin
      incr macro_pins
    }
  }
}
if {[dict size $sinks] == 0 || $macro_pins == 0} {
  error "found [dict size $sinks] clock sinks of clk, $macro_pins of them on SRAMs"
}

# Latency is the late arrival of the rising edge, aged and derated as the grade sets it, and skew its spread
set latencies {}
foreach {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at $name"
  }
  lappend latencies [list $arrival $name]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set sum 0.0
foreach entry $latencies {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $latencies]}]
set skew [expr {$latest - $earliest}]

set report [open $work/clock_latency_${mode}_$corner.rpt w]
foreach entry $latencies {
  puts $report [format "%8.3f %s" {*}$entry]
}
close $report

# Against the specification's limits
set latency_limit 5.1
set skew_limit 0.6
puts [format "clock latency flat, %s %s: %d sinks (%d on SRAMs), mean %.3f ns" $mode $corner [llength $latencies] \
  $macro_pins $mean]
puts [format "  latest   %.3f ns at %s (limit %.1f)" $latest $latest_pin $latency_limit]
puts [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "  skew     %.3f ns (limit %.1f)" $skew $skew_limit]
set failures {}
if {$latest > $latency_limit} {
  set late 0
  foreach entry $latencies {
    if {[lindex $entry 0] > $latency_limit} {
      incr late
    }
  }
  lappend failures [format "%d sinks later than %.1f ns" $late $latency_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.3f ns over %.1f ns" $skew $skew_limit]
}
if {[llength $failures]} {
  error "clock latency flat, $mode $corner: [join $failures {, }]"
}
puts "clock latency flat, $mode $corner: PASS"
