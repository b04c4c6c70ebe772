# Frame stitcher top clock tree and timing repair at both corners

source flow/common.tcl
load_design $::env(STAGE_INPUT)
read_constraints $func_sdc
release_test_controls
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Insertion delay inside the routed slice, measured from its clk pin
source $::env(SLICE_CLOCK)

# Outline, slices and tables
set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set slices {}
set tables {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $partition} {
    lappend slices $inst
  } elseif {$name in $macros} {
    lappend tables $inst
  }
}
set band_bottom 0.0
set band_top [microns [$die yMax]]
foreach inst $slices {
  set box [$inst getBBox]
  if {[microns [$box yMax]] < $centre_y} {
    set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
  } else {
    set band_top [expr {min($band_top, [microns [$box yMin]])}]
  }
}
set tables_left [microns [$die xMax]]
set tables_right 0.0
foreach inst $tables {
  set box [$inst getBBox]
  set tables_left [expr {min($tables_left, [microns [$box xMin]])}]
  set tables_right [expr {max($tables_right, [microns [$box xMax]])}]
}

# Read-data registers of each table go to the rows nearest its pin edge outside the halo, each as near its data pin
# as the rows allow, because the read path has no time for wire. Global placement pulls them towards the logic that
# they feed, which for the pattern table is the far side of the macro.
set halo [dbu $table_halo_pins]
foreach table $tables {
  set box [$table getBBox]
  set registers {}
  foreach term [$table getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    lassign [$term getAvgXY] found pin_x pin_y
    foreach sink [[$term getNet] getITerms] {
      if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
        lappend registers [list $pin_x [$sink getInst]]
      }
    }
  }
  set below [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]
  set rows {}
  foreach row [$block getRows] {
    set extent [$row getBBox]
    if {[$extent xMin] > [$box xMin] || [$extent xMax] < [$box xMax]} continue
    if {$below && [$extent yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - [$extent yMax]}] $row]
    } elseif {!$below && [$extent yMin] >= [$box yMax] + $halo} {
      lappend rows [list [expr {[$extent yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {![llength $registers] || ![llength $rows]} {
    utl::error FLW 73 "[$table getName] has [llength $registers] read-data registers and [llength $rows] rows at its pins"
  }

  # In pin order they take the rows in turn, as many rows as their width over the pins' span needs
  set registers [lsort -integer -index 0 $registers]
  set widths 0
  foreach entry $registers {
    incr widths [[[lindex $entry 1] getMaster] getWidth]
  }
  set span [expr {max(1, [lindex $registers end 0] - [lindex $registers 0 0])}]
  set count [expr {min([llength $rows], ($widths + $span - 1) / $span)}]
  set cursors [lrepeat $count 0]
  set index 0
  foreach entry $registers {
    lassign $entry pin_x inst
    set row_index [expr {$index % $count}]
    set row [lindex $rows $row_index 1]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set width [[$inst getMaster] getWidth]
    set x [expr {max([lindex $cursors $row_index], $origin + (($pin_x - $width / 2 - $origin) / $site) * $site)}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    lset cursors $row_index [expr {$x + $width}]
    incr index
  }
  utl::info FLW 49 "[$table getName]: [llength $registers] read-data registers moved to $count rows at its pins"
}
detailed_placement

# Clock pins that the tree builder must not see. The SRAMs would get a macro tree of their own, whose latency the
# read path cannot afford, and the slices would be balanced without their own insertion delay.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sram_clocks {}
foreach inst $tables {
  foreach term [$inst getITerms] {
    if {[$term getNet] eq $clock_net} {
      dict lappend sram_clocks [$inst getName] [[$term getMTerm] getName]
      $term disconnect
    }
  }
}
set slice_pins {}
foreach inst $slices {
  set term [$inst findITerm clk]
  dict set slice_pins [$inst getName] $term
  $term disconnect
}

# Buffers along a path of points, evenly spaced at most a trunk step apart, each driving the wire to the next. The
# path starts on the input net and the last buffer's net is returned.
set buffer_count 0
proc clock_buffer {master input x y prefix} {
  global block buffer_count
  incr buffer_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$buffer_count]
  set net [odb::dbNet_create $block ${prefix}_net_$buffer_count]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

proc buffer_path {input points master prefix} {
  global clock_trunk_step
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set spacing [expr {$length / max(1, ceil($length / $clock_trunk_step))}]

  lassign [lindex $points 0] x y
  set net [clock_buffer $master $input $x $y $prefix]
  set since 0.0
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    set leg [expr {abs($next_x - $x) + abs($next_y - $y)}]
    while {$since + $leg >= $spacing - 1.0} {
      set step [expr {$spacing - $since}]
      set x [expr {$x + ($next_x > $x ? 1 : $next_x < $x ? -1 : 0) * min($step, abs($next_x - $x))}]
      set y [expr {$y + ($next_y > $y ? 1 : $next_y < $y ? -1 : 0) * min($step, abs($next_y - $y))}]
      set net [clock_buffer $master $net $x $y $prefix]
      set leg [expr {abs($next_x - $x) + abs($next_y - $y)}]
      set since 0.0
    }
    set since [expr {$since + $leg}]
    set x $next_x
    set y $next_y
  }
  return $net
}

# Trunk from the clk pin up the south channel to a hub at the channel's mouth
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set hub_y [expr {$band_bottom + $clock_hub_clearance}]
set hub [buffer_path $clock_net [list [list $pin_x $clock_pin_clearance] [list $centre_x $hub_y]] \
  $clock_trunk_buffer clock_trunk]

# The slices' branches. The south pair's pins face the hub. The north pair's branches pass the tables on either
# side, since the tables block the trunk layers on the direct way up.
set slice_roots {}
dict for {name term} $slice_pins {
  lassign [$term getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  if {$y < $centre_y} {
    set points [list [list $centre_x $hub_y] [list $x $hub_y] [list $x [expr {$y + $clock_hub_clearance}]]]
  } else {
    set side [expr {$x < $centre_x ? $tables_left - $clock_table_clearance : $tables_right + $clock_table_clearance}]
    set end_y [expr {$y - $clock_hub_clearance}]
    set points [list [list $centre_x $hub_y] [list $side $hub_y] [list $side $end_y] [list $x $end_y]]
  }
  set first [expr {$buffer_count + 1}]
  set net [buffer_path $hub $points $clock_trunk_buffer clock_$name]
  $term connect $net
  dict set slice_roots $name [$block findInst clock_${name}_$first]
}

# The top's registers hang on one more branch from the hub. The tree builder takes it from there to the sinks' centre
# and on to the arms.
set register_root [clock_buffer $clock_trunk_buffer $hub $centre_x $hub_y clock_registers]
foreach term [$clock_net getITerms] {
  if {[$term isInputSignal] && ![string match clock_* [[$term getInst] getName]]} {
    $term disconnect
    $term connect $register_root
  }
}

# The ring clock also enters in the south channel, and its registers sit at the channel's mouth. Its own trunk
# buffers the way up, which the port's driver could not take at the clock slew limit.
set ring_port [$block findBTerm ring_clk]
set ring_net [$ring_port getNet]
set ring_box [[lindex [$ring_port getBPins] 0] getBBox]
set ring_x [microns [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]]
set ring_root [buffer_path $ring_net [list [list $ring_x $clock_pin_clearance] [list $ring_x $hub_y]] \
  $clock_trunk_buffer clock_ring]
foreach term [$ring_net getITerms] {
  if {[$term isInputSignal] && ![string match clock_ring_* [[$term getInst] getName]]} {
    $term disconnect
    $term connect $ring_root
  }
}
detailed_placement

# Clock wires at what the routed top's trunks extracted, vias included: 0.6 ohm and 0.12 fF a micron. Metal4's own
# figures overestimated the long branches to the north slices by 0.13 ns against the short ones to the south.
set_wire_rc -clock -resistance 6.0e-04 -capacitance 1.2e-04
clock_tree_synthesis \
  -clk_nets [list [$register_root getName] [$ring_root getName]] \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -repair_clock_nets

# Register clock pins by master and pin name, SRAM clock pins included
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  dict set register_clocks [[[$term getInst] getMaster] getName]/[[$term getMTerm] getName] 1
}
proc is_register_clock {term} {
  global register_clocks
  return [dict exists $register_clocks [[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]]
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend found $term
    }
  }
  return $found
}
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc term_location {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

# A register that the tree builder hung on a branch beside its leaf buffers gets a leaf buffer of their size, so that
# it is as far down the tree as its neighbours and no trunk drives a clock pin. Buffers that drive nothing are the
# tree builder's dummy loads.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers {}
  set registers {}
  foreach term [sinks $net] {
    set output [[$term getInst] findITerm X]
    if {[is_buffer [$term getInst]] && [$output getNet] ne "NULL"} {
      lappend buffers [$term getInst]
    } elseif {[is_register_clock $term]} {
      lappend registers $term
    }
  }
  if {![llength $buffers] || ![llength $registers]} continue
  lassign [term_location [lindex $registers 0]] x y
  set leaf_net [clock_buffer [[[lindex $buffers 0] getMaster] getName] $net [microns $x] [microns $y] clock_leaf]
  foreach term $registers {
    $term disconnect
    $term connect $leaf_net
  }
  utl::info FLW 58 "[llength $registers] clock pins on [$net getName] moved to a leaf buffer of their own"
}

# The kit's fanout limit of 8 holds on clock nets too, and the tree builder gave the ring clock's root 16 loads. A
# net over the limit hands its loads, in order across the die, to buffers of its driver's size.
foreach net [$block getNets] {
  set loads [sinks $net]
  if {[$net getSigType] ne "CLOCK" || [llength $loads] <= $cts_cluster_size} continue
  set master $clock_trunk_buffer
  if {[driver $net] ne "" && [is_buffer [[driver $net] getInst]]} {
    set master [[[[driver $net] getInst] getMaster] getName]
  }
  set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set ordered {}
  foreach term $loads {
    lappend ordered [list {*}[term_location $term] $term]
  }
  set ordered [lsort -integer -index 0 $ordered]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set group [lrange $ordered $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set branch [clock_buffer $master $net [microns $x] [microns $y] clock_split]
    foreach entry $group {
      set term [lindex $entry 2]
      $term disconnect
      $term connect $branch
    }
  }
  utl::info FLW 59 "[llength $loads] loads of [$net getName] split among $groups buffers"
}

# Registers that a macro's outputs reach through buffers alone
proc read_registers {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [sinks $net] {
      set load [$term getInst]
      if {[[$load getMaster] isSequential]} {
        lappend found $load
      } elseif {[is_buffer $load]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# The clock port that a clock net is buffered from
proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set source [driver $net]
    if {$source eq "" || [[$source getInst] findITerm A] eq "NULL"} {
      return ""
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Leaves of the core clock's tree with their sink counts. The ring clock's leaves are no place for a core register.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [clock_root $net] ne [$clock_port getName]} continue
  set count 0
  set registers 0
  foreach term [sinks $net] {
    incr count
    if {[is_register_clock $term] && ![[[$term getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers && [driver $net] ne ""} {
    dict set leaves $net $count
  }
}

# Each SRAM clock pin joins a leaf of its read-data registers, the one whose driver is nearest to it among those
# that keep the fanout limit once the leaf's sinks that are not read-data registers move to the nearest leaf with
# room, farthest from the macro first. Where no leaf of its registers can make room (the weight table's eight
# read-data registers fill their leaf in run 13), the nearest leaf gets a twin: a buffer of its driver's master
# beside that driver, on the same input net, which takes the leaf's sinks farthest from the macro. The macro then
# shares its leaf with the rest of its registers, at the same depth of the tree as the twin's.
proc leaf_driver_gap {net anchor} {
  return [distance [term_location [driver $net]] $anchor]
}
dict for {name pins} $sram_clocks {
  set inst [$block findInst $name]
  set registers [read_registers $inst]
  if {![llength $registers]} {
    utl::error FLW 51 "$name drives no register through buffers alone"
  }
  set anchor [term_location [$inst findITerm [lindex $pins 0]]]
  set candidates {}
  foreach register $registers {
    foreach term [$register getITerms] {
      if {![is_register_clock $term] || ![dict exists $leaves [$term getNet]]} continue
      dict set candidates [$term getNet] [leaf_driver_gap [$term getNet] $anchor]
    }
  }
  if {![dict size $candidates]} {
    utl::error FLW 52 "no read-data register of $name hangs on a leaf of the registers' tree"
  }
  set leaf ""
  set split 0
  foreach {net gap} [lsort -integer -index 1 -stride 2 $candidates] {
    set movable 0
    foreach term [sinks $net] {
      if {[$term getInst] ni $registers && ![[[$term getInst] getMaster] isBlock]} {
        incr movable
      }
    }
    if {[dict get $leaves $net] + [llength $pins] - $cts_cluster_size <= $movable} {
      set leaf $net
      set best $gap
      break
    }
  }
  if {$leaf eq ""} {
    lassign [lsort -integer -index 1 -stride 2 $candidates] leaf best
    set split 1
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $leaf
  }
  dict incr leaves $leaf [llength $pins]
  set excess [expr {[dict get $leaves $leaf] - $cts_cluster_size}]

  # Sinks that leave, farthest from the macro first: other registers to the nearest leaf with room, or with a twin,
  # any register
  set movable {}
  foreach term [sinks $leaf] {
    if {[[[$term getInst] getMaster] isBlock]} continue
    if {$split || [$term getInst] ni $registers} {
      lappend movable [list [distance [term_location $term] $anchor] $term]
    }
  }
  set leaving [lrange [lsort -integer -decreasing -index 0 $movable] 0 [expr {$excess - 1}]]
  if {$split && [llength $leaving]} {
    set source [driver $leaf]
    set upper [[[$source getInst] findITerm A] getNet]
    lassign [term_location $source] x y
    set twin [clock_buffer [[[$source getInst] getMaster] getName] $upper [microns $x] [microns $y] clock_twin]
    dict set leaves $twin 0
  }
  foreach entry $leaving {
    set term [lindex $entry 1]
    if {$split} {
      set target $twin
    } else {
      set here [term_location $term]
      set target ""
      dict for {net count} $leaves {
        if {$net eq $leaf || $count >= $cts_cluster_size} continue
        set gap [distance [term_location [driver $net]] $here]
        if {$target eq "" || $gap < $nearest} {
          set nearest $gap
          set target $net
        }
      }
      if {$target eq ""} {
        utl::error FLW 53 "no leaf has room for [[$term getInst] getName]"
      }
    }
    $term disconnect
    $term connect $target
    dict incr leaves $target
    dict incr leaves $leaf -1
  }
  if {[dict get $leaves $leaf] > $cts_cluster_size} {
    utl::error FLW 68 "[$leaf getName] keeps [dict get $leaves $leaf] sinks with $name"
  }
  utl::info FLW 54 [format "%s on %s with %d sinks, driver %.1f um from its clock pin%s" $name [$leaf getName] \
    [dict get $leaves $leaf] [microns $best] [expr {$split ? ", [llength $leaving] sinks moved to a twin leaf" : ""}]]
}

# A register far from its leaf's driver gets a leaf buffer of its own beside it, of the master of the leaf driver
# nearest to it and on that driver's input net, so that it is as far down the tree as its neighbours without a long
# wire at either level. The tree builder's clusters can leave one register hundreds of um from the rest of its leaf:
# in run 20, u_config.u_reg_file.half_low[25] sat 317 um from its leaf buffer, on 1,107 um of leaf wire with 147 ps
# of transition at typical, and was the latest sink of the clock across both levels. Every leaf near it was full, so
# it could not move to another. Its own leaf on its old leaf's input net instead (a trial of this change) made that
# net 300 um longer, and the 27 registers of the leaves beside it became the latest sinks, 0.12 ns later than before.
set leaf_reach [dbu $clock_leaf_reach]
set far {}
dict for {net count} $leaves {
  set source [driver $net]
  if {$source eq ""} continue
  set origin [term_location $source]
  foreach term [sinks $net] {
    if {![is_register_clock $term] || [[[$term getInst] getMaster] isBlock]} continue
    set gap [distance $origin [term_location $term]]
    if {$gap > $leaf_reach} {
      lappend far [list $term $net $gap]
    }
  }
}
foreach entry $far {
  lassign $entry term net gap
  set here [term_location $term]
  set nearest ""
  dict for {other count} $leaves {
    if {$other eq $net || [driver $other] eq ""} continue
    set other_gap [distance [term_location [driver $other]] $here]
    if {$nearest eq "" || $other_gap < $nearest_gap} {
      set nearest $other
      set nearest_gap $other_gap
    }
  }
  if {$nearest eq "" || $nearest_gap >= $gap} continue
  set source [[driver $nearest] getInst]
  lassign $here x y
  set own [clock_buffer [[$source getMaster] getName] [[$source findITerm A] getNet] [microns $x] [microns $y] \
    clock_lone]
  $term disconnect
  $term connect $own
  dict incr leaves $net -1
  dict set leaves $own 1
  utl::info FLW 120 [format "%s was %.1f um from the driver of %s and has a leaf of its own beside %s (%.1f um)" \
    [[$term getInst] getName] [microns $gap] [$net getName] [$nearest getName] [microns $nearest_gap]]
}
utl::info FLW 121 "[llength $far] registers beyond [format %.0f $clock_leaf_reach] um of their leaf's driver"

# Balance at the slow corner. The slices' flops span their clk pin's arrival plus the measured insertion inside the
# slice, and the top's registers and SRAMs span their own arrivals. Each group whose span is centred early gets
# buffers ahead of its branch until it is within half a buffer of the latest one at the start. The first pass stays
# short of it, and later passes use the delay that each group's buffers gave.
proc late_arrival {pin} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict exists $found [list clk slow rise]]} {
    utl::error FLW 55 "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $found [list clk slow rise]]]
}
proc group_centres {} {
  global slice_clock slice_roots
  lassign [dict get $slice_clock slow] inside_min inside_mean inside_max
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] ne $::partition} {
      lappend arrivals [late_arrival $pin]
    }
  }
  set centres [dict create registers [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]]
  dict for {name root} $slice_roots {
    dict set centres $name [expr {[late_arrival [get_pins $name/clk]] + ($inside_min + $inside_max) / 2}]
  }
  return $centres
}

set_propagated_clock [all_clocks]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set branch_roots [dict merge [dict create registers [[driver $register_root] getInst]] $slice_roots]
set steps {}
set delays 0
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  set centres [group_centres]
  if {$pass} {
    dict for {group count} $added {
      dict set steps $group [expr {([dict get $centres $group] - [dict get $previous $group]) / $count}]
    }
  }
  if {!$pass} {
    set target [tcl::mathfunc::max {*}[dict values $centres]]
  }
  set added {}
  set summary {}
  dict for {group centre} $centres {
    lappend summary [format "%s %.3f" $group $centre]
    set step [expr {[dict exists $steps $group] ? [dict get $steps $group] : $clock_balance_step}]
    set count [expr {$pass ? round(($target - $centre) / $step) : int(($target - $centre) / $step)}]
    if {$count < 1} continue
    dict set added $group $count
    set root [dict get $branch_roots $group]
    for {set index 0} {$index < $count} {incr index} {
      set input [$root findITerm A]
      set buffer [odb::dbInst_create $block $delay_master clock_delay_[incr delays]]
      set net [odb::dbNet_create $block clock_delay_net_$delays]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm X] connect $net
      $input disconnect
      $input connect $net
      $buffer setLocation {*}[$root getLocation]
      $buffer setPlacementStatus PLACED
      set root $buffer
    }
  }
  utl::info FLW 57 "pass $pass: centres [join $summary {, }] ns, [tcl::mathop::+ 0 {*}[dict values $added]] delay buffers"
  if {![dict size $added]} break
  set previous $centres
}
detailed_placement
check_placement
# Port budgets and timing from here on follow the built tree. The wires are estimated first, so that the port
# budgets refer to a register that is at the mean arrival with its wires.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints $func_sdc
release_test_controls
# The test controls are static in both modes. Free, their paths into the ring node would be held to the
# crossing's bound from the core clock's latency, so the flow leaves them out.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Setup first, then hold with a margin at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

save_stage $::env(STAGE_OUTPUT)
