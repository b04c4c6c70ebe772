# Clock nets by kind, for the tree stage, the router and the trunk check
#
# A sink is the clock pin of a register, a macro or a clock gate, where a leaf cluster ends. A leaf drives sinks
# only. A trunk drives only buffers and inverters that pass the clock on, and partition clock pins. A net that
# drives both is mixed, and the tree stage leaves none. A cell that passes on no clock (a dummy load of the tree
# builder, an antenna diode) counts for neither. The timer must be updated with the clocks propagated.

# Role of a cell input on a clock net: sink, repeater, partition, or empty. A clock gate passes the clock on too,
# so the walk continues behind it.
proc clock_pin_role {pin} {
  set cell [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[info exists ::partition] && [$master getName] eq $::partition} {
    return partition
  }
  if {[get_property $pin is_register_clock] || [$master isBlock]} {
    return sink
  }
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $output] ni {"" NULL} && [llength [get_property $output clocks]]} {
      set library_cell [get_property $cell liberty_cell]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        return repeater
      }
      return sink
    }
  }
  return ""
}

# Every net of the clock network from the clock ports down, as a dict of database net to kind
proc clock_nets {} {
  set kinds {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [[$source term] net]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $kinds $db_net]} continue
    set trunk 0
    set leaf 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set role [clock_pin_role $pin]
      if {$role in {repeater partition}} {
        set trunk 1
      } elseif {$role eq "sink"} {
        set leaf 1
      }
      if {$role in {repeater sink}} {
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ni {"" NULL} && [llength [get_property $output clocks]]} {
            lappend queue $next
          }
        }
      }
    }
    dict set kinds $db_net [expr {$trunk && $leaf ? "mixed" : $trunk ? "trunk" : "leaf"}]
  }
  return $kinds
}
