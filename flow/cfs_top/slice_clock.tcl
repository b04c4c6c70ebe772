# Insertion delay inside the routed slice, from its clk pin to every flop and SRAM clock pin, at each corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set database $::env(SLICE_DB)
set parasitics $::env(SLICE_SPEF)
foreach input [list $database $parasitics] {
  if {![file exists $input]} {
    utl::error FLW 80 "no file $input"
  }
}
namespace eval top {
  source flow/cfs_top/settings.tcl
}
source flow/cfs_slice/settings.tcl

set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}[dict keys $corners]
dict for {corner views} $corners {
  lassign $views cells_lib macro_corner
  read_liberty -corner $corner $platform/lib/$cells_lib.lib
  foreach macro $macros {
    read_liberty -corner $corner $sram_views/lib/${macro}_$macro_corner.lib
  }
}
read_db $database

# The slice's own constraints, with the grade's derates, so that the figures compare with the top's. The top drives
# each clk pin from a trunk buffer beside it, whose sharper edge gave 0.2 ns less insertion at the slow corner than
# the slice's own port driver.
set ::clock_tree_built 1
read_sdc $func_sdc
set_driving_cell -lib_cell $top::clock_trunk_buffer [get_ports clk]
set_propagated_clock [all_clocks]
read_spef $parasitics

# Late rising arrival at each sink less the arrival at the clk pin, so the driver in front of the pin is left out
proc late_arrival {pin corner} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict exists $found [list clk $corner rise]]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found [list clk $corner rise]]]
}

sta::worst_slack_cmd max
set port [sta::get_port_pin [get_ports clk]]
set figures {}
foreach corner [dict keys $corners] {
  set start [late_arrival $port $corner]
  set times {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set arrival [late_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend times [expr {$arrival - $start}]
    }
  }
  if {$start eq "" || ![llength $times]} {
    utl::error FLW 81 "no clock arrival at the slice's clk pin or registers at $corner"
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set figures $corner [list [lindex $times 0] $mean [lindex $times end]]
  utl::info FLW 82 [format "slice clock, %s: %d sinks, %.3f to %.3f ns, mean %.3f ns" $corner [llength $times] \
    [lindex $times 0] [lindex $times end] $mean]
}

set file [open $::env(STAGE_OUTPUT) w]
puts $file "set slice_clock {$figures}"
close $file
