# Frame stitcher top: diodes at the slices' edges, global route, repair, antenna repair and detailed route

source flow/common.tcl
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]
set reports build/$level/reports
file mkdir $reports
source flow/cfs_top/channel_chains.tcl

# Diodes at the slices' edges. The slice abstract has no antenna figures, so neither the gates behind a slice input
# nor the missing driver diffusion on a net that a slice drives shows in the router's antenna check. Each slice
# input gets a diode beside its pin, and each gate that a slice drives gets one beside it. The clock pins are left
# out, since their nets run a few microns from a strong buffer beside the pin and stay on the trunk layers.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {net location} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master edge_diode_[incr diodes]]
  [$inst findITerm A] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne $partition} continue
  foreach term [$slice getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      add_diode $net [list $x $y]
    } elseif {[$term isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          add_diode $net [[$sink getInst] getLocation]
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement
utl::info FLW 62 "$diodes diodes at the slices' edges"

# Constraints with the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints $func_sdc
release_test_controls
# The test controls are static in both modes. Free, their paths into the ring node would be held to the
# crossing's bound from the core clock's latency, so the flow leaves them out.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Clock tree nets, from the clock ports down through buffers to the clock pins of registers, SRAMs and slices. A
# leaf drives register and SRAM clock pins only. Every other net is a trunk, the nets into the slices' clk pins
# included, and is routed on Metal4 and Metal5 at twice the width and spacing.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  dict set register_clocks [[[$term getInst] getMaster] getName]/[[$term getMTerm] getName] 1
}
set tree {}
set nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $port]] getNet]
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $tree $net]} continue
  set leaf 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq $partition} {
      set leaf 0
      continue
    }
    if {[dict exists $register_clocks [[$inst getMaster] getName]/[[$term getMTerm] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        set leaf 0
      }
    }
  }
  dict set tree $net $leaf
}
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set trunks 0
dict for {net leaf} $tree {
  $net setSigType CLOCK
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
utl::info FLW 60 "[dict size $tree] clock nets, $trunks of them trunks"
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Wire repair and timing repair on the global routes, then the moved cells' nets again. Extracted routes come out
# slower in slew than these estimates, hence the margins. Repair buffers a long net along its straight line, which
# can put a buffer on a slice or in the margin beyond the slices, out of the legalizer's reach. Such a buffer moves
# beside the cell that drives it.
if {[catch {repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin} message]} {
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set core [$block getCoreArea]
  set stranded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set cell [$inst getBBox]
    set off [expr {[$cell xMin] < [$core xMin] || [$cell yMin] < [$core yMin] || [$cell xMax] > [$core xMax]
                   || [$cell yMax] > [$core yMax]}]
    foreach box $boxes {
      if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin]
          && [$cell yMin] < [$box yMax]} {
        set off 1
      }
    }
    if {!$off} continue
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      foreach driver [[$term getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          $inst setLocation {*}[[$driver getInst] getLocation]
        }
      }
    }
    utl::warn FLW 63 "[$inst getName] moved off a block beside its driver"
    incr stranded
  }
  if {!$stranded} {
    error $message
  }
  detailed_placement
}
# Setup repair buffers with the stronger sizes only. With every size free it strung up to eleven sg13g2_buf_1 in
# series along a route (run 15, on a slice output), which extraction then read 0.8 ns slower than the estimates.
set_dont_use $route_weak_buffers
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $route_weak_buffers
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
global_connect

# Antennas: diodes where the routes break the ratio rules
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
global_connect
check_placement
check_antennas -report_file $reports/antennas_global.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
save_stage [file rootname $::env(STAGE_OUTPUT)]_global.odb

# Detailed route in two sessions: the clock trunks alone in this one, then every other net in one of its own,
# which writes the stage's database (flow/trunks.tcl)
source flow/trunks.tcl
route_in_two_sessions $reports
