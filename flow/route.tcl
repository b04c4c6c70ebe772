# Global route, antenna repair and detailed route

source flow/common.tcl
load_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints $func_sdc
release_test_controls
set_propagated_clock [all_clocks]
set_dont_use $dont_use

set block [ord::get_db_block]
set reports build/$level/reports
file mkdir $reports

# Clock nets by kind, as the tree stage left them. Trunks are routed on Metal4 and Metal5 alone, at twice the width
# and spacing. The global router keeps the clock layers for clock nets that clock no register, which every trunk is.
source flow/clock_nets.tcl
sta::worst_slack_cmd max
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set clock_nets [clock_nets]
set trunks 0
dict for {net kind} $clock_nets {
  $net setSigType CLOCK
  if {$kind eq "mixed"} {
    utl::error FLW 63 "[$net getName] drives both sinks and repeaters, so it is neither a leaf nor a trunk"
  }
  if {$kind eq "trunk"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
utl::info FLW 60 "[dict size $clock_nets] clock nets, $trunks of them trunks"
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Global route. Crowding Metal2 slows the detailed router most, so it keeps the most room in reserve.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Wire repair and timing repair on the global routes, then the moved cells' nets again. Sign-off read slews up to
# 0.77 ns where these estimates were within 0.6 ns with a 30% margin, hence the wide margins.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
# Setup repair buffers with the stronger sizes only. With every size free it strung up to eleven sg13g2_buf_1 in
# series along a route (run 15, on a slice output), which extraction then read 0.8 ns slower than the estimates.
set_dont_use $route_weak_buffers
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $route_weak_buffers
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
# The repairs' cells may leave a few global routing edges one track over, which the detailed router then clears:
# on the slice of commit 7f87073, 40 edges of 580,820 tracks, at the pins along the inner edge of a bank macro. The
# stage stops above a bound, where the detailed router would not clear them.
set route_overflow_limit 200
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repaired.rpt
set congestion [$block findMarkerCategory "Global route"]
set overflow [expr {$congestion eq "NULL" ? 0 : [$congestion getMarkerCount]}]
utl::info FLW 75 "$overflow global routing edges over capacity after the repairs"
if {$overflow > $route_overflow_limit} {
  utl::error FLW 75 "$overflow global routing edges over capacity after the repairs, more than $route_overflow_limit"
}
global_connect

# Antennas: diodes where the routes break the ratio rules. The repair routes the diodes' nets again, over the same
# edges as the incremental global route.
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin -allow_congestion
global_connect
check_placement
check_antennas -report_file $reports/antennas_global.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
save_stage [file join [file dirname $::env(STAGE_OUTPUT)] 5_1_global_route.odb]

# Detailed route in two sessions: the clock trunks alone in this one, then every other net in one of its own,
# which writes the stage's database (flow/trunks.tcl)
source flow/trunks.tcl
route_in_two_sessions $reports
