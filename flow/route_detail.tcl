# Detailed route of every net but the clock trunks, in a session of its own after the route stage has routed the
# trunks alone (flow/trunks.tcl). The trunks are held as fixed wiring through every detailed route here, the
# antenna rounds' included, and become ordinary wiring with their rule before the stage's database is written.

source flow/common.tcl
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]
set reports build/$level/reports
set route_work [file dirname $::env(STAGE_OUTPUT)]
set threads [ord::thread_count]
file mkdir $reports $route_work
source flow/trunks.tcl
source flow/route_nets.tcl

set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set fixed_trunks [hold_trunks]

if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
set route_arguments [list -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_arguments

# Diodes for what the detailed routes still break, each round followed by another detailed route. The repair
# leaves its diodes' nets unwired in a session without a global route, and they get one of their own.
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin {*}$antenna_repair_arguments
  global_connect
  set unwired {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired [$net getName]
    }
  }
  route_nets $unwired
  detailed_route {*}$route_arguments
  incr round
}

release_trunks $fixed_trunks
check_antennas -report_file $reports/antennas_detailed.rpt

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$violations} {
  utl::warn FLW 61 "detailed route leaves $violations violations, listed in $reports/route_drc.rpt"
}

save_stage $::env(STAGE_OUTPUT)
