# Trunk report of one level: wiring of every clock net above the leaf clusters, by layer and rule

set level $::env(LEVEL)
set database $::env(CHECK_DB)
set work $::env(CHECK_WORK)
source flow/$level/settings.tcl
foreach input [list $database $func_sdc] {
  if {![file exists $input]} {
    utl::error CHK 20 "no file $input"
  }
}
file mkdir $work

# The clock network as the timer sees it in functional mode
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
if {[info exists partition]} {
  read_liberty $partition_views/${partition}_typ.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# The timer marks the pins that carry a clock only once timing is updated
sta::worst_slack_cmd max

# Trunks by the flow's own definition. A mixed net, which drives both sinks and repeaters, fails with them.
source flow/clock_nets.tcl
set trunks {}
set mixed {}
set leaves 0
dict for {net kind} [clock_nets] {
  if {$kind eq "leaf"} {
    incr leaves
    continue
  }
  dict set trunks [$net getName] $net
  if {$kind eq "mixed"} {
    dict set mixed [$net getName] 1
  }
}
if {![dict size $trunks]} {
  utl::error CHK 21 "no clock trunk found in $database"
}

# The trunk rule: at least twice the default width and spacing on Metal4 and Metal5
set tech [ord::get_db_tech]
set trunk_layers {Metal4 Metal5}
proc trunk_rule {rule} {
  global tech trunk_layers
  if {$rule eq "NULL"} {
    return 0
  }
  foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth]
        || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
      return 0
    }
  }
  return 1
}

# Pin access. The router reaches a Metal1 pin from the trunk layers through Metal2 and Metal3, so a segment on
# those layers counts apart as a stub where it lies wholly within the footprints of the cells on the net, each grown
# by this much on every side. A macro's or partition's footprint is its pin's shape, and a port's is its pin. Every
# other segment below Metal4 fails.
set stub_reach 1.0
proc footprints {net} {
  global stub_reach dbu
  set grow [expr {round($stub_reach * $dbu)}]
  set boxes {}
  foreach term [$net getITerms] {
    lappend boxes [expr {[[[$term getInst] getMaster] isBlock] ? [$term getBBox] : [[$term getInst] getBBox]}]
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      lappend boxes [$pin getBBox]
    }
  }
  return [lmap box $boxes {list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]}]
}

# Whether the footprints cover a horizontal or vertical segment from one end to the other
proc covered {boxes x1 y1 x2 y2} {
  set spans {}
  foreach box $boxes {
    lassign $box left bottom right top
    if {$y1 == $y2 && $y1 >= $bottom && $y1 <= $top} {
      lappend spans [list $left $right]
    } elseif {$x1 == $x2 && $x1 >= $left && $x1 <= $right} {
      lappend spans [list $bottom $top]
    }
  }
  lassign [expr {$y1 == $y2 ? [list $x1 $x2] : [list $y1 $y2]}] from to
  set reached [expr {min($from, $to)}]
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $reached} break
    set reached [expr {max($reached, [lindex $span 1])}]
  }
  return [expr {$reached >= max($from, $to)}]
}

# Routed length of a net by layer, in database units, with the stubs below Metal4 and the length on Metal4 and
# Metal5 drawn without the rule
proc routed_length {net} {
  global trunk_layers
  set boxes [footprints $net]
  set lengths {}
  set stubs 0
  set narrow 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous ""
  set ruled 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                         $::odb::dbWireDecoder_VWIRE]} {
      set previous ""
      set ruled 0
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set ruled [expr {[[$decoder getRule] getWidth] >= 2 * [[$decoder getLayer] getWidth]}]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      if {$previous ne ""} {
        lset previous 2 [[$decoder getLayer] getName]
      }
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if {$previous ne "" && [lindex $previous 2] eq $layer} {
        lassign $previous x0 y0
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        dict incr lengths $layer $length
        if {$layer in $trunk_layers} {
          if {!$ruled} {
            incr narrow $length
          }
        } elseif {[covered $boxes $x0 $y0 $x $y]} {
          incr stubs $length
        }
      }
      set previous [list $x $y $layer]
    }
  }
  return [list $lengths $stubs $narrow]
}

# Per trunk and in total
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set report [open $work/clock_trunks.rpt w]
set header [format "%-50s %-6s %10s %10s %8s %4s %9s %9s %9s" net kind "length um" "M4+M5 um" share rule "stub um" \
  "lower um" "narrow um"]
puts $header
puts $report $header
set total 0
set total_upper 0
set total_stubs 0
set failing {}
dict for {name net} $trunks {
  set kind [expr {[dict exists $mixed $name] ? "mixed" : "trunk"}]
  if {[$net getWire] eq "NULL"} {
    lappend failing "$name (not routed)"
    set line [format "%-50s %-6s %10s" $name $kind "not routed"]
    puts $line
    puts $report $line
    continue
  }
  lassign [routed_length $net] lengths stubs narrow
  set length 0
  set upper 0
  dict for {layer value} $lengths {
    incr length $value
    if {$layer in $trunk_layers} {
      incr upper $value
    }
  }
  set lower [expr {$length - $upper - $stubs}]
  set ruled [trunk_rule [$net getNonDefaultRule]]
  set share [expr {$length > $stubs ? 100.0 * $upper / ($length - $stubs) : 0.0}]
  incr total $length
  incr total_upper $upper
  incr total_stubs $stubs
  set line [format "%-50s %-6s %10.1f %10.1f %7.2f%% %4s %9.1f %9.1f %9.1f" $name $kind \
    [expr {double($length) / $dbu}] [expr {double($upper) / $dbu}] $share [expr {$ruled ? "yes" : "no"}] \
    [expr {double($stubs) / $dbu}] [expr {double($lower) / $dbu}] [expr {double($narrow) / $dbu}]]
  puts $line
  puts $report $line
  foreach {layer value} [lsort -stride 2 -index 0 $lengths] {
    puts $report [format "    %-10s %10.1f" $layer [expr {double($value) / $dbu}]]
  }
  if {$kind eq "mixed" || $length == 0 || $lower > 0 || !$ruled || $narrow > 0} {
    lappend failing $name
  }
}
close $report

set share [expr {$total > $total_stubs ? 100.0 * $total_upper / ($total - $total_stubs) : 0.0}]
puts [format "trunks, %s: %d nets, %.1f um, %.1f um of it stubs within %.1f um of the cells on the net, %.2f%% of the\
  rest on Metal4 and Metal5, %d compliant, %d leaf nets not counted" $level [dict size $trunks] \
  [expr {double($total) / $dbu}] [expr {double($total_stubs) / $dbu}] $stub_reach $share \
  [expr {[dict size $trunks] - [llength $failing]}] $leaves]
if {[dict size $mixed]} {
  puts "  [dict size $mixed] of them (kind mixed) also drive sinks directly"
}
if {[llength $failing]} {
  utl::error CHK 22 "[llength $failing] of [dict size $trunks] trunks are not wholly on Metal4 and Metal5 under the\
    double-width, double-spacing rule, stubs apart, or drive sinks: [lrange $failing 0 4]"
}
puts "trunks, $level: PASS"
