# Clock tree, SRAM clock pins on their read-data leaves, and timing repair at both corners

source flow/common.tcl
load_design $::env(STAGE_INPUT)
read_constraints $func_sdc
release_test_controls
set_dont_use $dont_use

set block [ord::get_db_block]

# Tie-offs: synthesis leaves one tie cell of each kind for the whole slice (over 2,500 pins on the high one), which
# no repair touches. Each pin gets its own cell beside it.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout [get_lib_pins */$tie]
}
detailed_placement
global_connect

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

# The net that a clock net is buffered from: the first one up the tree that no buffer drives
proc clock_source {net} {
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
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

# SRAM clock pins come off the clock before the tree is built. The tree builder would otherwise give the macros a
# tree of their own, and the read path cannot afford the derated latency that it does not share with the
# read-data registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || ![is_register_clock $term]} continue
    dict lappend sram_clocks [$inst getName] [list [[$term getMTerm] getName] [$term getNet]]
    $term disconnect
  }
}
utl::info FLW 50 "[dict size $sram_clocks] SRAMs held off the tree"

# Tree. The Liberty fanout limit of 8 binds the clock nets too, so that is the leaf cluster size. Trunks are routed
# on Metal4 and Metal5, so their wires are estimated on Metal4.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -macro_clustering_size $cts_gate_cluster_size \
  -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -apply_ndr none \
  -repair_clock_nets

# Clock gates move beside the root of their own subtree. The kit has one gate with a scan enable, at the weakest
# drive, and where its enable logic had placed it, it drove that root over up to 300 um at a slew of 0.7 ns.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} continue
  set xs {}
  set ys {}
  foreach term [sinks [[$inst findITerm GCLK] getNet]] {
    lassign [term_location $term] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}
detailed_placement

# Each SRAM clock pin joins the leaf of its read-data registers that is driven nearest to it. Two macros may share
# a leaf, so no read-data register of any macro is moved off its leaf to make room.
set read_owner {}
dict for {name pins} $sram_clocks {
  foreach register [read_registers [$block findInst $name]] {
    dict set read_owner $register $name
  }
}
dict for {name pins} $sram_clocks {
  set inst [$block findInst $name]
  set source [lindex $pins 0 1]
  set anchor [term_location [$inst findITerm [lindex $pins 0 0]]]
  set registers [read_registers $inst]
  if {![llength $registers]} {
    utl::error FLW 51 "$name drives no register through buffers alone"
  }

  # Candidate leaves, nearest driver first. A leaf fits when enough of its sinks are not read-data registers and
  # can make room.
  set candidates {}
  foreach register $registers {
    foreach term [$register getITerms] {
      if {![is_register_clock $term]} continue
      set net [$term getNet]
      if {[clock_source $net] ne $source} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          dict set candidates $net [distance [term_location $driver] $anchor]
        }
      }
    }
  }
  set leaf ""
  foreach {net gap} [lsort -integer -index 1 -stride 2 $candidates] {
    set movable {}
    foreach term [sinks $net] {
      set load [$term getInst]
      if {[[$load getMaster] isBlock] || [dict exists $read_owner $load]} continue
      lappend movable [list [distance [term_location $term] $anchor] $term]
    }
    set excess [expr {[llength [sinks $net]] + [llength $pins] - $cts_cluster_size}]
    if {$excess <= [llength $movable]} {
      set leaf $net
      set nearest $gap
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 52 "no leaf of [$source getName] that reaches the read-data registers of $name has room"
  }
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $leaf
  }

  # The leaf keeps the fanout limit: its other sinks farthest from the macro move to the nearest leaf of the same
  # clock with room
  if {$excess > 0} {
    set movable [lsort -integer -decreasing -index 0 $movable]
    set leaves {}
    foreach net [$block getNets] {
      if {$net eq $leaf || [clock_source $net] ne $source} continue
      set count [llength [sinks $net]]
      set registers_here 0
      foreach term [sinks $net] {
        if {[is_register_clock $term]} {
          incr registers_here
        }
      }
      if {$registers_here && $count < $cts_cluster_size} {
        dict set leaves $net $count
      }
    }
    foreach entry [lrange $movable 0 [expr {$excess - 1}]] {
      set term [lindex $entry 1]
      set here [term_location $term]
      set target ""
      set best ""
      dict for {net count} $leaves {
        if {$count >= $cts_cluster_size} continue
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            set gap [distance [term_location $driver] $here]
            if {$best eq "" || $gap < $best} {
              set best $gap
              set target $net
            }
          }
        }
      }
      if {$target eq ""} {
        utl::error FLW 53 "no leaf of [$source getName] has room for [[$term getInst] getName]"
      }
      $term disconnect
      $term connect $target
      dict incr leaves $target
    }
  }
  utl::info FLW 54 [format "%s on %s with %d sinks, driver %.1f um from its clock pin" $name [$leaf getName] \
    [llength [sinks $leaf]] [expr {$nearest / double([$block getDbUnitsPerMicron])}]]
}


# Clock nets by kind, and the cells that the stages below add to them
source flow/clock_nets.tcl
set dbu [$block getDbUnitsPerMicron]
set slow [sta::find_scene slow]

proc term_pin {term} {
  return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc driver_location {net} {
  set driver [driver $net]
  if {$driver ne ""} {
    return [term_location $driver]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_location $term] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc slow_slew {term} {
  global slow
  set vertex [lindex [[term_pin $term] vertices] 0]
  return [expr {1e-9 * max([$vertex slew_scenes_string rise [list $slow] max 0 6],
                           [$vertex slew_scenes_string fall [list $slow] max 0 6])}]
}

# Loads of a net that count for its kind, as repeaters (partition pins included) and sinks
proc loads {net} {
  set found {repeater {} sink {}}
  foreach term [sinks $net] {
    set role [clock_pin_role [term_pin $term]]
    if {$role eq "partition"} {
      set role repeater
    }
    if {$role ne ""} {
      dict lappend found $role $term
    }
  }
  return $found
}

# A new buffer at a place, driven from a net, with a net of its own
set clock_cells 0
proc clock_buffer {master input location prefix} {
  global block clock_cells
  incr clock_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$clock_cells]
  set net [odb::dbNet_create $block ${prefix}_net_$clock_cells]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}

# Terms in groups of a cluster's size at most, each within a cluster's diameter of its seed. The term farthest from
# the others seeds each group, so that stragglers do not pull a group apart.
proc groups {terms} {
  global cts_cluster_size cts_cluster_diameter dbu
  set reach [expr {round($cts_cluster_diameter * $dbu)}]
  set found {}
  while {[llength $terms]} {
    set middle [centre $terms]
    set seed [lindex [lsort -integer -decreasing -index 0 \
      [lmap term $terms {list [distance [term_location $term] $middle] $term}]] 0 1]
    set group {}
    foreach entry [lsort -integer -index 0 [lmap term $terms {list [distance [term_location $term] \
        [term_location $seed]] $term}]] {
      if {[llength $group] == $cts_cluster_size || [lindex $entry 0] > $reach} break
      lappend group [lindex $entry 1]
    }
    lappend found $group
    set rest {}
    foreach term $terms {
      if {$term ni $group} {
        lappend rest $term
      }
    }
    set terms $rest
  }
  return $found
}

# Each group of terms moves from its net to a new buffer at the group's centre
proc hand_on {net groups master prefix} {
  foreach group $groups {
    set output [clock_buffer $master $net [centre $group] $prefix]
    foreach term $group {
      $term disconnect
      $term connect $output
    }
  }
  return [llength $groups]
}

# Leaves. The tree builder hangs some registers on upper nets beside their leaf buffers. Such a net hands its sinks
# on to new leaf buffers beside them, in groups of a cluster at most, and is left a trunk. The tree builder also
# spreads some gated leaves over 400 um, and puts some leaf buffers across a macro from a register (a 1 mm route
# around it). A leaf with a sink too far from its driver or over the leaf slew is split into such groups in its
# buffer's place, so that its sinks stay as deep in the tree as their neighbours. The old buffer goes, with the tree
# builder's dummy loads on its net. A net over the fanout limit hands on its repeaters too.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set leaf_reach [expr {round($cts_leaf_reach * $dbu)}]
set leaf_count 0
set leaf_nets 0
dict for {net kind} [clock_nets] {
  set loads [loads $net]
  set repeaters [dict get $loads repeater]
  set sinks [dict get $loads sink]
  set mixed [expr {[llength $repeaters] && [llength $sinks]}]
  set stretched [expr {[llength $sinks] > $cts_cluster_size}]
  set from [driver_location $net]
  foreach term $sinks {
    if {[distance [term_location $term] $from] > $leaf_reach || [slow_slew $term] > $cts_leaf_slew} {
      set stretched 1
    }
  }
  if {!$mixed && !$stretched} {
    if {[llength $repeaters] > $cts_cluster_size} {
      hand_on $net [groups $repeaters] $cts_root_buffer clock_split
    }
    continue
  }
  set sink_groups [groups $sinks]
  incr leaf_nets

  set driver [driver $net]
  if {!$mixed && $driver ne "" && [is_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    set dummies {}
    set idle 1
    foreach term [sinks $net] {
      if {$term in $sinks} continue
      lappend dummies [$term getInst]
      foreach other [[$term getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set idle 0
        }
      }
    }
    if {$idle && [llength [sinks $upper]] - 1 + [llength $sink_groups] <= $cts_cluster_size} {
      incr leaf_count [hand_on $upper $sink_groups [[$buffer getMaster] getName] clock_leaf]
      foreach inst [concat $dummies [list $buffer]] {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
      continue
    }
  }
  if {[llength $repeaters] + [llength $sink_groups] > $cts_cluster_size} {
    hand_on $net [groups $repeaters] $cts_root_buffer clock_split
  }
  incr leaf_count [hand_on $net $sink_groups $cts_leaf_buffer clock_leaf]
}
detailed_placement
global_connect
utl::info FLW 58 "$leaf_count leaf buffers take the sinks of $leaf_nets nets"

# Macro crossings. The macros block Metal4, so no trunk runs upright over them, while the estimates take the
# straight way across (a routed trunk went 1.2 mm round a bank to eight buffers at 0.35 ns). Where every load of a
# tree buffer lies beyond a macro, whichever way the route turns, the buffer moves to the macro's nearer end on
# their side, and its input wire goes round instead. Where only some do, those move to a new buffer placed there.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc upright_block {x y1 y2} {
  global macro_boxes
  foreach box $macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && max($y1, $y2) > [$box yMin] && min($y1, $y2) < [$box yMax]} {
      return $box
    }
  }
  return ""
}
proc blocking_macro {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set box [upright_block $x1 $y1 $y2]
  if {$box eq "" || [upright_block $x2 $y1 $y2] eq ""} {
    return ""
  }
  return $box
}

set crossings 0
set moved 0
dict for {net kind} [clock_nets] {
  if {$kind ne "trunk"} continue
  set from [driver_location $net]
  set repeaters [dict get [loads $net] repeater]
  set beyond {}
  foreach term $repeaters {
    set box [blocking_macro $from [term_location $term]]
    if {$box ne ""} {
      set side [expr {[lindex [term_location $term] 1] > [lindex $from 1] ? [$box yMax] : [$box yMin]}]
      dict lappend beyond [list $box $side] $term
    }
  }
  dict for {key terms} $beyond {
    lassign $key box y
    lassign [centre $terms] x
    set end [lindex [lsort -integer -index 1 [lmap end [list [$box xMin] [$box xMax]] {
      list $end [expr {abs([lindex $from 0] - $end) + abs($end - $x)}]}]] 0 0]
    set driver [driver $net]
    if {[llength $terms] == [llength $repeaters] && $driver ne "" && [is_buffer [$driver getInst]]} {
      [$driver getInst] setLocation $end $y
      incr moved
      continue
    }
    set output [clock_buffer $cts_root_buffer $net [list $end $y] clock_cross]
    foreach term $terms {
      $term disconnect
      $term connect $output
    }
    incr crossings
  }
}
detailed_placement
utl::info FLW 67 "$moved tree buffers moved and $crossings added for trunk loads beyond a macro"

# Slew on the stage's estimates at the slow corner: every pin of the tree within the tree limit, every sink within
# the leaf limit. A driver short of it takes the next buffer size up, and a port or a clock gate a buffer of the
# largest size beside it. A buffer of the largest size hands a leaf's sinks on to new leaf buffers, and on a trunk
# moves the farther half of its loads to a new buffer halfway to them.
set sizes [list $cts_delay_buffer {*}$cts_buffers]
proc repair_clock_slew {} {
  global sizes cts_tree_slew cts_leaf_slew cts_leaf_buffer cts_root_buffer
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set repaired 0
  dict for {net kind} [clock_nets] {
    set loads [loads $net]
    set over 0
    foreach {role limit} [list repeater $cts_tree_slew sink $cts_leaf_slew] {
      foreach term [dict get $loads $role] {
        if {[slow_slew $term] > $limit} {
          set over 1
        }
      }
    }
    if {!$over} continue
    incr repaired

    set driver [driver $net]
    set size [expr {$driver eq "" ? -1 : [lsearch $sizes [[[$driver getInst] getMaster] getName]]}]
    if {$size >= 0 && $size < [llength $sizes] - 1} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      continue
    }
    if {$size < 0} {
      set output [clock_buffer $cts_root_buffer $net [driver_location $net] clock_repeat]
      foreach term [concat {*}[dict values $loads]] {
        $term disconnect
        $term connect $output
      }
      continue
    }
    if {[llength [dict get $loads sink]]} {
      hand_on $net [groups [dict get $loads sink]] $cts_leaf_buffer clock_leaf
      continue
    }
    set from [driver_location $net]
    set ranked [lsort -integer -index 0 [lmap term [dict get $loads repeater] {
      list [distance [term_location $term] $from] $term}]]
    set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
    lassign [centre $far] x y
    set output [clock_buffer $cts_root_buffer $net [list [expr {([lindex $from 0] + $x) / 2}] \
      [expr {([lindex $from 1] + $y) / 2}]] clock_repeat]
    foreach term $far {
      $term disconnect
      $term connect $output
    }
  }
  detailed_placement
  return $repaired
}

proc worst_clock_slews {} {
  set worst {repeater 0.0 sink 0.0}
  dict for {net kind} [clock_nets] {
    dict for {role terms} [loads $net] {
      foreach term $terms {
        dict set worst $role [expr {max([dict get $worst $role], [slow_slew $term])}]
      }
    }
  }
  return $worst
}

proc clock_slew_passes {} {
  global cts_slew_passes
  for {set pass 0} {$pass < $cts_slew_passes} {incr pass} {
    set repaired [repair_clock_slew]
    utl::info FLW 59 "clock slew pass $pass: $repaired nets repaired"
    if {!$repaired} {
      return
    }
  }
  utl::warn FLW 64 "clock slew still over its limits after $cts_slew_passes passes"
}
clock_slew_passes
global_connect

# Branches: the registers behind each clock gate, and the free ones. The tree builder balances them coarsely. It
# left the largest gated branches up to 0.25 ns early, and once the port's wire is buffered the free branch is the
# early one. Each branch whose registers are early on average gets a buffer at its root, a pass at a time, until it
# is within half a buffer of the latest branch at the slow corner, a buffer being what the branch's last one gave.
# A gate's buffers go behind its output, which leaves its clock pin on its leaf, and the free branch's ahead of its
# root buffer, which keeps driving the branch.
proc clock_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return $term
    }
  }
  return ""
}
proc clock_branch {term} {
  set net [$term getNet]
  while {[set source [driver $net]] ne ""} {
    if {![is_buffer [$source getInst]]} {
      return [$source getInst]
    }
    set net [[clock_input [$source getInst]] getNet]
  }
  return ""
}
proc clock_path {net} {
  set path [list $net]
  while {[set source [driver $net]] ne "" && [set input [clock_input [$source getInst]]] ne ""} {
    set net [$input getNet]
    lappend path $net
  }
  return $path
}
proc branch_pins {} {
  set pins {}
  dict for {clock latencies} [::clock_arrival::latencies] {
    dict for {pin corners} $latencies {
      set term [sta::sta_to_db_pin $pin]
      dict lappend pins [clock_branch $term] [list $term [dict get $corners slow]]
    }
  }
  return $pins
}

# The free branch's root: the lowest net above every free register and above no gate
proc free_root {pins} {
  if {![dict exists $pins ""]} {
    return ""
  }
  set free [lmap entry [dict get $pins ""] {lindex $entry 0}]
  set path [clock_path [[lindex $free 0] getNet]]
  set top 0
  foreach term $free {
    set net [$term getNet]
    while {[set index [lsearch -exact $path $net]] < 0} {
      set net [[clock_input [[driver $net] getInst]] getNet]
    }
    set top [expr {max($top, $index)}]
  }
  set root [lindex $path $top]
  dict for {gate entries} $pins {
    if {$gate ne "" && $root in [clock_path [[clock_input $gate] getNet]]} {
      return ""
    }
  }
  return [expr {[driver $root] eq "" ? "" : $root}]
}

# A delay buffer on a pin of a clock cell, the cell's clock input or its output, beside it
set delay_master [[ord::get_db] findMaster $cts_delay_buffer]
set delays 0
proc delay_pin {term} {
  global block delay_master delays
  set buffer [odb::dbInst_create $block $delay_master clock_delay_[incr delays]]
  set net [odb::dbNet_create $block clock_delay_net_$delays]
  $net setSigType CLOCK
  set other [$term getNet]
  $term disconnect
  $term connect $net
  if {[$term isOutputSignal]} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $other
  } else {
    [$buffer findITerm A] connect $other
    [$buffer findITerm X] connect $net
  }
  $buffer setLocation {*}[[$term getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# A branch can be delayed at its root when it and every branch below it are early. Of those, the highest take the
# buffers.
proc delayable {branch due} {
  global parents
  if {![dict exists $due $branch]} {
    return 0
  }
  if {$branch eq ""} {
    return [expr {$::root ne ""}]
  }
  dict for {child parent} $parents {
    if {$parent eq $branch && ![delayable $child $due]} {
      return 0
    }
  }
  return 1
}

set_propagated_clock [all_clocks]
set pins [branch_pins]
set root [free_root $pins]
set parents {}
dict for {branch entries} $pins {
  if {$branch ne ""} {
    dict set parents $branch [clock_branch [clock_input $branch]]
  }
}
for {set pass 0} {$pass < $cts_balance_passes} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  set means [dict map {branch entries} [branch_pins] {
    expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}
  }]
  if {!$pass} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set steps {}
  } else {
    foreach branch $added {
      dict set steps $branch [expr {[dict get $means $branch] - [dict get $previous $branch]}]
    }
  }
  set due [dict filter $means script {branch mean} {
    expr {$target - $mean >= ([dict exists $steps $branch] ? [dict get $steps $branch] : $cts_balance_step) / 2}
  }]
  set previous $means
  set added {}
  dict for {branch mean} $due {
    if {![delayable $branch $due]} continue
    set above [expr {$branch eq "" ? "" : [dict get $parents $branch]}]
    while {$above ne "" && ![delayable $above $due]} {
      set above [dict get $parents $above]
    }
    if {$above ne ""} continue
    if {$branch eq ""} {
      delay_pin [clock_input [[driver $root] getInst]]
    } else {
      foreach term [$branch getITerms] {
        if {[$term isOutputSignal]} {
          delay_pin $term
        }
      }
    }
    lappend added $branch
  }
  utl::info FLW 57 [format "pass %d: target %.3f ns, branches from %.3f to %.3f ns, %d buffers" $pass \
    [expr {$target * 1e9}] [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e9}] \
    [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e9}] [llength $added]]
  if {![llength $added]} break
}
utl::info FLW 56 "$delays buffers delay the early branches"
check_placement
global_connect

# Port budgets and timing from here on follow the built tree. The wires are estimated first, so that the port
# budgets refer to a register that is at the mean arrival with its wires.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints $func_sdc
release_test_controls
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_latency -scenes slow

# Setup first, then hold, with margins at both corners. Sign-off read the accumulate loop 0.4 ns worse than the
# placement estimates here.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# The repairs' legalization moves sinks too, so the slews are repaired once more
clock_slew_passes
check_placement
global_connect

# The tree leaves no net that drives both sinks and repeaters, and its cells stay where they are from here on. The
# antenna repair's legalization moved two trunk buffers by a row, and the global router then took their nets down
# to Metal3.
estimate_parasitics -placement
sta::worst_slack_cmd max
set tree_cells {}
dict for {net kind} [clock_nets] {
  if {$kind eq "mixed"} {
    utl::error FLW 65 "[$net getName] drives both sinks and repeaters"
  }
  if {$kind eq "trunk"} {
    foreach term [$net getITerms] {
      dict set tree_cells [$term getInst] 1
    }
  }
}
foreach inst [dict keys $tree_cells] {
  $inst setPlacementStatus FIRM
}
set worst [worst_clock_slews]
utl::info FLW 66 [format "%d trunk cells held, worst slow clock slew %.3f ns at tree pins and %.3f ns at sinks" \
  [dict size $tree_cells] [expr {[dict get $worst repeater] * 1e9}] [expr {[dict get $worst sink] * 1e9}]]

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

save_stage $::env(STAGE_OUTPUT)
