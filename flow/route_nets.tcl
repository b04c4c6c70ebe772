# Global routes of named nets in a session of their own, for the ECO and for the route stage's detailed route
# (route_work names the folder for the session's files)

# Global routes for the named nets alone, in name order, with the wires of the other nets as obstructions and
# their guides kept. The incremental global route takes its nets in the order of their addresses in memory, which
# changes from run to run: two runs of the first round with the same placement got different guides for 581 nets
# from it. The nets are routed in a session of their own and their guides copied back, because the router keeps
# the list of nets that it was given for every later call, and the diode repair then stops on a signal 11.
proc route_nets {names args} {
  global block route_work threads signal_layers trunk_layers layer_adjustments
  if {![llength $names]} return
  set stem $route_work/route_nets
  write_db $stem.odb
  set channel [open $stem.tcl w]
  foreach name {signal_layers trunk_layers layer_adjustments} {
    puts $channel [list set $name [set $name]]
  }
  puts $channel [list set names [lsort $names]]
  puts $channel [list set arguments $args]
  puts $channel [list set stem $stem]
  puts $channel {
read_db $stem.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach name $names {
  grt::add_net_to_route [$block findNet $name]
}
global_route {*}$arguments
set channel [open $stem.guides w]
foreach name $names {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    puts $channel [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
}
close $channel
}
  close $channel
  file delete $stem.guides
  exec openroad -no_init -threads $threads -exit $stem.tcl >@ stdout 2>@ stderr

  set tech [ord::get_db_tech]
  foreach name $names {
    [$block findNet $name] clearGuides
  }
  set channel [open $stem.guides]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign $line name layer via x0 y0 x1 y1 congested term jumper
    set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] [$tech findLayer $via] \
      [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
  close $channel
  file delete $stem.odb $stem.tcl $stem.guides
}
