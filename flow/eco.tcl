# Routed ECO: repairs against extracted parasitics at three corners, then an incremental legalization and route

# The shared setup defines the flow's two corners. Sign-off also times the typical one, so common.tcl is sourced
# here with a third corner, and its Liberty is read after.
rename define_corners define_flow_corners
proc define_corners {args} {
  define_flow_corners slow typ fast
}
source flow/common.tcl
rename define_corners {}
rename define_flow_corners define_corners
read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty -corner typ $sram_views/lib/${macro}_typ_1p20V_25C.lib
}
if {[info exists partition]} {
  read_liberty -corner typ $partition_views/${partition}_typ.lib
}

load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]
set output $::env(STAGE_OUTPUT)
set eco [file dirname $output]
set reports build/$level/reports
file mkdir $eco $reports

# Extraction with the kit's rules, read at each corner with the capacitance scaled as sign-off scales it. The
# extractor rewrites the wires that it reads, which the detailed router then rejects as non-orthogonal (DRT-1010),
# so each extraction runs in a session of its own on a saved database. The flow's set_layer_rc replaced the via
# resistances in the database, and the technology LEF's own are put back there first.
set cut_resistances {}
set channel [open $platform/lef/sg13g2_tech.lef]
set cut ""
foreach line [split [read $channel] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set cut ""
  } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
    set cut $layer
  } elseif {[regexp {^END} $line]} {
    set cut ""
  } elseif {$cut ne "" && [regexp {^\s*RESISTANCE ([\d.]+) ;} $line -> ohms]} {
    dict set cut_resistances $cut $ohms
  }
}
close $channel
if {![dict size $cut_resistances]} {
  utl::error FLW 90 "no via resistance found in $platform/lef/sg13g2_tech.lef"
}
set threads [ord::thread_count]

proc extract {database spef} {
  global cut_resistances threads
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  dict for {cut ohms} $cut_resistances {
    puts $channel "\[\[ord::get_db_tech\] findLayer $cut\] setResistance $ohms"
  }
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file\
    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  file delete $spef
  exec openroad -no_init -threads $threads -exit $script >@ stdout 2>@ stderr
  file delete $script

  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      utl::error FLW 91 "$spef has no capacitance unit of 1 PF"
    }
    set channel [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
}

proc read_corners {spef} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# Pins over their slew limit at one corner, by slew, from a report of their own
proc slew_violations {corner} {
  global reports
  set file $reports/eco_slew_$corner.rpt
  report_check_types -max_slew -scenes $corner -violators -max_count 100000 > $file
  set channel [open $file]
  set rows [regexp -all -inline -line {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)$} [read $channel]]
  close $channel
  set violations {}
  foreach {row pin slew} $rows {
    dict set violations $pin $slew
  }
  return $violations
}

# Worst slack and slew by corner
proc corner_figures {} {
  set figures {}
  foreach corner {slow typ fast} {
    set slews [dict values [slew_violations $corner]]
    dict set figures $corner [dict create setup [sta::worst_slack -max -scene $corner] \
      hold [sta::worst_slack -min -scene $corner] \
      slew [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : 0.0}] slews [llength $slews]]
  }
  return $figures
}

proc report_corners {title figures} {
  set lines [list $title [format "%-6s %9s %9s %9s %9s" corner setup hold "max slew" "slew over"]]
  dict for {corner values} $figures {
    lappend lines [format "%-6s %9.3f %9.3f %9.3f %9d" $corner {*}[dict values $values]]
  }
  utl::report [join $lines \n]
  return [join $lines \n]
}

# Violations in a report of the detailed router
proc drc_count {file} {
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Figures of the round beside its database, which the choice of the best round reads
proc write_figures {file corners drc antennas} {
  set channel [open $file w]
  dict for {corner values} $corners {
    puts $channel [format "setup_%s %.4f" $corner [dict get $values setup]]
    puts $channel [format "hold_%s %.4f" $corner [dict get $values hold]]
    puts $channel [format "slews_%s %d" $corner [dict get $values slews]]
  }
  puts $channel "drc $drc"
  puts $channel "antennas $antennas"
  close $channel
}

set input_spef $eco/[file rootname [file tail $::env(STAGE_INPUT)]].spef
set output_spef $eco/[file rootname [file rootname [file tail $output]]].spef
set figures_file [file rootname $output_spef].figures
file delete $figures_file
extract $::env(STAGE_INPUT) $input_spef
read_corners $input_spef

# Constraints. The SDC sets the port budgets from the clock arrival, which the extracted parasitics give as
# sign-off sees it. The timer keeps the nets' reduced models from before the SDC's loads, so the parasitics are
# read again.
set ::clock_tree_built 1
read_constraints $func_sdc
release_test_controls
# As in the top's route stage: the test controls are static, and free they would be timed into the ring clock.
if {[llength [get_clocks -quiet ring_clk]]} {
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use
read_corners $input_spef
set start [corner_figures]
set before [report_corners "routed, before the ECO" $start]

# A second round has nothing to do on a clean database, which then goes on as it is. It keeps the DRC count of
# the stage that routed that database, since the router misreads the clock trunks of a database that it did not
# route in the same session.
set clean 1
dict for {corner values} $start {
  if {[dict get $values setup] < 0 || [dict get $values hold] < 0 || [dict get $values slews]} {
    set clean 0
  }
}
if {$clean} {
  utl::info FLW 99 "no setup, hold or slew violation, so the database is kept as it is"
  save_stage $output
  set previous [file rootname $::env(STAGE_INPUT)].figures
  if {[file exists $previous]} {
    set channel [open $previous]
    set found [regexp -line {^drc (\d+)$} [read $channel] -> drc]
    close $channel
    if {!$found} {
      utl::error FLW 72 "$previous has no DRC count"
    }
  } elseif {[file exists $reports/route_drc.rpt]} {
    set drc [drc_count $reports/route_drc.rpt]
  } else {
    utl::error FLW 72 "no DRC count for [file tail $::env(STAGE_INPUT)], neither $previous nor\
      $reports/route_drc.rpt"
  }
  write_figures $figures_file $start $drc [check_antennas]
  set channel [open $reports/eco.rpt w]
  puts $channel $before
  close $channel
  foreach corner {slow typ fast} {
    file delete [file rootname $input_spef]_$corner.spef
  }
  exit
}

# Routing layers and reserves as in the route stage, for the global routes of the changed nets
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/route_nets.tcl
set route_work $eco

# Clock nets stay as they are. Their registers keep their masters too, so that no clock pin changes.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set registers [lsort -unique [lmap cell [all_registers -cells] {get_property $cell ref_name}]]
set_dont_use [concat $dont_use $registers]

# The resizer estimates the nets that it changes from their placement, and keeps the extracted ones for the rest.
est::set_parasitics_src placement

# repair_timing puts the resizer back on detailed-route parasitics when design_is_routed holds, and then hands every
# net that it changes to an incremental global route in this session. No global route was started here, so the
# first resize stopped on a signal 11 in addDirtyNet; a started one would route those nets in the order of their
# addresses. The check is answered "no" while repair_timing runs, which keeps the placement estimates.
proc repair_timing_on_placement {args} {
  rename design_is_routed design_is_routed_checked
  proc design_is_routed {args} {
    return 0
  }
  try {
    repair_timing {*}$args
  } finally {
    rename design_is_routed {}
    rename design_is_routed_checked design_is_routed
  }
}

# Placement and connections before the repairs
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [net_pins $net]
}

# Repairs at all three corners
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# The resizer buffers a net along its Steiner tree, which misses the detours that the routes take round the macro
# rows, and it may not resize the registers. A net still over the limit gets a strong buffer beside its driver.
set buffered 0
for {set round 0} {$round < 2} {incr round} {
  set nets {}
  foreach corner {slow typ fast} {
    foreach pin [dict keys [slew_violations $corner]] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {[llength $net] && ![[sta::sta_to_db_net $net] isDoNotTouch]} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  if {![dict size $nets]} break
  dict for {name net} $nets {
    incr buffered
    insert_buffer -buffer_cell $eco_slew_buffer -net $net -buffer_name eco_slew_$buffered \
      -net_name eco_slew_net_$buffered
  }
}
utl::info FLW 97 "$buffered buffers beside drivers of nets that repair_design left over the slew limit"
# Setup repair by sizing, pin swaps and cloning alone. Buffer removal merges nets whose incremental global routes
# then miss a pin, which stops the repair (GRT-0703). Rebuffering strung 40 sg13g2_buf_1 in series on a side path
# of the rebuilt slice (4.2 ns), which legalization then spread to 6.2 ns (setup -2.151 ns after the round); without
# it, the same repair reached +0.037 ns on the estimates where it had reached -0.124 ns.
# The resizer estimates the nets of the cells that it resizes from their placement, though their routes stay: on the
# routed slice of run 12 a path read up to 0.13 ns better on them. The extracted parasitics are read again after
# each pass, and the repair goes on from them.
for {set pass 1} {$pass <= 3} {incr pass} {
  repair_timing_on_placement -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal \
    -skip_buffering
  read_corners $input_spef
  set slack [sta::worst_slack -max -scene slow]
  utl::info FLW 84 [format "setup repair pass %d: %.3f ns at slow on the extracted parasitics" $pass $slack]
  if {$slack >= 0} break
}

repair_timing_on_placement -hold -hold_margin $eco_hold_margin
report_corners "after the repairs, changed nets estimated" [corner_figures]

# Hold repair can give up on a few endpoints (RSZ-0064). Each gets a delay cell in front of its pin.
set mended 0
for {set round 0} {$round < 3} {incr round} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $end endpoint]
    dict set pins [get_full_name $pin] $pin
  }
  if {![dict size $pins]} break
  dict for {name pin} $pins {
    if {[$pin is_top_level_port]} {
      utl::warn FLW 99 "hold at output $name is left to its budget"
      continue
    }
    incr mended
    insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin -buffer_name eco_hold_$mended \
      -net_name eco_hold_net_$mended
  }
}
utl::info FLW 92 "$mended delay cells on hold endpoints that repair_timing left"

# The clock nets are free again for the antenna repair, since the router also moves wires that the ECO did not touch.
foreach net $held {
  $net setDoNotTouch 0
}

# Legalize the new and resized cells alone, with every other cell locked where it is. The placement blockages along
# the macros' pin edges kept the global placer out of rows there; the ECO's few cells may use those rows. In the
# slice, the channel between the bank rows fills to about 90%, and with the blockages hard, locked neighbours left
# its new cells no room short of the far side of a bank row (up to 381.6 um away).
foreach blockage [$block getBlockages] {
  $blockage setSoft
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set wanted {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}

# Legalization, returning the number of cells that found no site within the window. Such a cell makes the placer
# rip up its neighbours and place them again in the order of their addresses in memory, which changes from run to
# run: of two runs of the first round on the same routed slice, one moved 255 unchanged cells (up to 55.3 um) and
# the other none. A result that needed rip-up is therefore not used where it can be undone.
proc legalize {args} {
  utl::teeStringBegin
  set failed [catch {detailed_placement {*}$args} message]
  set log [utl::teeStringEnd]
  if {![regexp -line {^Diamond Move Failure:\s+(\d+)\s*$} $log -> misses]} {
    if {$failed} {
      error $message
    }
    utl::error FLW 69 "detailed_placement printed no count of failed searches"
  }
  return $misses
}
set misses [legalize]
if {$misses} {
  utl::warn FLW 83 "$misses cells placed by rip-up, so this round need not repeat exactly"
}

# How far legalization moved each new or resized cell from where the repairs put it, farthest first
set dbu [$block getDbUnitsPerMicron]
proc displaced {wanted limit} {
  global block dbu
  set moved {}
  dict for {name location} $wanted {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$distance > $limit} {
      lappend moved [list $name $distance $x0 $y0 $x1 $y1]
    }
  }
  return [lsort -real -decreasing -index 1 $moved]
}

# A cell moved more than 20 um goes back where the repairs put it, and the unchanged cells within 20 um of that
# place may move up to 30 um to make room for it; every other cell stays locked. The cells go one at a time,
# farthest first. An attempt in which any cell finds no site is undone whole, and that cell keeps its first
# legalization.
set far [displaced $wanted 20.0]
set neighbours {}
if {[llength $far]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set reach [expr {round(20.0 * $dbu)}]
  set kept 0
  foreach cell $far {
    lassign $cell name distance x0 y0
    set free [list [$block findInst $name]]
    foreach inst $locked {
      lassign [$inst getLocation] x y
      if {abs($x - $x0) <= $reach && abs($y - $y0) <= $reach} {
        lappend free $inst
      }
    }
    set first [lmap inst $free {list $inst [$inst getLocation] [$inst getOrient]}]
    foreach inst $free {
      $inst setPlacementStatus PLACED
    }
    [lindex $free 0] setLocation $x0 $y0
    set misses [legalize -max_displacement 30]
    if {$misses} {
      foreach entry $first {
        lassign $entry inst location orient
        $inst setOrient $orient
        $inst setLocation {*}$location
      }
    }
    foreach inst $free {
      $inst setPlacementStatus LOCKED
    }
    if {$misses} {
      incr kept
      utl::warn FLW 85 "$name finds no placement within 30 um, so it keeps its first legalization"
      continue
    }
    foreach inst [lrange $free 1 end] {
      dict set neighbours [$inst getName] [lindex [dict get $cells [$inst getName]] 1]
    }
  }
  utl::info FLW 87 "[llength $far] cells moved more than 20 um legalized again, [expr {[llength $far] - $kept}]\
    of them within 30 um of where the repairs put them, with [dict size $neighbours] unchanged neighbours free"
  foreach name [dict keys $wanted] {
    [$block findInst $name] setPlacementStatus PLACED
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every cell faces its row. The retries above put cells back where an earlier legalization had them, and a cell
# that a failed attempt had flipped for another row kept that orientation, which the next attempt left alone: the
# first build of commit 50c9069 ended with 77 cells on the wrong rail (power grid check: 383 pins cut off). A cell
# turned here counts as changed, and its nets are routed again.
proc orient_to_rows {} {
  global block
  set rows {}
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set turned 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set y [lindex [$inst getLocation] 1]
    if {![dict exists $rows $y]} continue
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    set wanted [expr {[dict get $rows $y] eq "MX" ? ($mirrored ? "R180" : "MX") : ($mirrored ? "MY" : "R0")}]
    if {[$inst getOrient] ne $wanted} {
      set location [$inst getLocation]
      $inst setOrient $wanted
      $inst setLocation {*}$location
      incr turned
    }
  }
  return $turned
}
utl::info FLW 74 "[orient_to_rows] cells turned to face their rows"

# A cell still moved further than the bound would be timed on a route that its repair never saw, so the round stops
set far [displaced $wanted 20.0]
foreach cell [lrange $far 0 9] {
  lassign $cell name distance x0 y0 x1 y1
  utl::report [format "  %s (%s) %.1f um, from (%.1f, %.1f) to (%.1f, %.1f)" $name \
    [[[$block findInst $name] getMaster] getName] $distance [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
set farthest [expr {[llength $far] ? [lindex $far 0 1] : 0.0}]
set pushed [displaced $neighbours 0.0]
utl::info FLW 89 [format "legalization moved %d of %d new and resized cells more than 20 um, at most %.1f um;\
  %d unchanged neighbours moved, at most %.1f um" [llength $far] [dict size $wanted] $farthest [llength $pushed] \
  [expr {[llength $pushed] ? [lindex $pushed 0 1] : 0.0}]]
set max_displacement 200.0
if {$farthest > $max_displacement} {
  utl::error FLW 88 [format "legalization moved a new or resized cell %.1f um, more than %.1f um" $farthest \
    $max_displacement]
}
global_connect
check_placement

# Nets whose pins changed or moved lose their wires. Cells that are new, resized or moved mark their nets.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    utl::warn FLW 93 "clock net $name changed in the ECO"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 94 "[dict size $touched] nets changed, $rewired of them unrouted"
# The changed nets may end a few edges over capacity around the moved cells, which the detailed router clears; the
# route stage allows the same, and the round fails on any violation that the detailed route leaves.
route_nets [dict keys $touched] -congestion_report_file $reports/congestion_eco.rpt -allow_congestion

# The router reads a net's wiring back without its non-default rule, at the default width, so in a database that
# it did not route in the same session it finds hundreds of spacing violations on the clock trunks and writes them
# back with segments missing. The trunks are held as fixed wiring of their true shapes for every detailed route of
# this session, and become ordinary wiring again after the last one (flow/trunks.tcl). They stay as the route stage
# left them.
source flow/trunks.tcl
set fixed_trunks [hold_trunks]

# Detailed route. A pin that the router finds without an access point (DRT-1231) stops it, even on a net that
# the ECO did not touch. Unrouting that pin's net as well and routing again has cleared it.
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
set route_arguments [list -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
proc route_eco {} {
  global block route_arguments
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == 4} {
      error $message
    }
    foreach {line pin} $pins {
      set term [$block findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error $message
      }
      set net [$term getNet]
      utl::warn FLW 95 "$pin has no access point, net [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Diodes for what the new routes break, each round followed by another detailed route
proc route_and_mend {} {
  global antenna_diode antenna_margin antenna_rounds block
  route_eco
  set round 0
  while {[check_antennas] && $round < $antenna_rounds} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    # The repair routes the nets of its diodes again in the order of their addresses, and leaves them unwired
    set unwired {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
      }
    }
    route_nets $unwired
    route_eco
    incr round
  }
}
route_and_mend

# Gates that the diodes leave over a ratio. In the full channel between the bank rows a diode finds no room beside
# the pin and lands where its wire joins the net on a higher layer, which leaves the gate's own piece unprotected
# (run 12: 285 um of Metal2 into an sg13g2_buf_1, ratio 318.96, after three rounds of diodes). Such a gate takes the
# smallest master of its kind whose input capacitance, which follows its gate area, brings the worst ratio under the
# limit less the margin. It is legalized with only the cells within 10 um free, and the nets of every cell that
# changed or moved are routed again.
proc antenna_violations {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  set pin ""
  set ratio 0.0
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*(Partial|Cumulative) (side )?area ratio:\s+([\d.]+)} $line -> kind side value]} {
      set ratio $value
    } elseif {[regexp {^\s*Required ratio:\s+([\d.]+) .*\(VIOLATED\)} $line -> limit]} {
      if {$pin eq "" || $limit <= 0} {
        utl::error FLW 79 "unparsed antenna violation in $file: $line"
      }
      set factor [expr {$ratio / $limit}]
      if {![dict exists $found $pin] || [dict get $found $pin] < $factor} {
        dict set found $pin $factor
      }
    }
  }
  return $found
}
proc input_capacitance {master pin} {
  set port [get_lib_pins -quiet */$master/$pin]
  if {![llength $port]} {
    return 0.0
  }
  return [get_property [lindex $port 0] capacitance]
}
set upsized {}
if {[check_antennas]} {
  check_antennas -report_file $reports/antennas_eco_diodes.rpt
  set violations [antenna_violations $reports/antennas_eco_diodes.rpt]
  if {![dict size $violations]} {
    utl::error FLW 79 "check_antennas fails, but $reports/antennas_eco_diodes.rpt names no violated ratio"
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set masters [lmap master [get_lib_cells */*] {get_name $master}]
  dict for {pin factor} $violations {
    set term [$block findITerm $pin]
    if {$term eq "NULL"} {
      set term [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$term eq "NULL"} {
      utl::error FLW 79 "antenna report names $pin, which is not in the design"
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set port [[$term getMTerm] getName]
    if {[[$inst getMaster] isSequential]} {
      utl::warn FLW 78 "$pin over its antenna ratio by [format %.2f $factor], and a register keeps its master"
      continue
    }
    if {![regexp {^(.*_)\d+$} $master -> family]} {
      utl::warn FLW 78 "$pin over its antenna ratio by [format %.2f $factor], and $master has no stronger kind"
      continue
    }
    set need [expr {[input_capacitance $master $port] * $factor * (1.0 + $antenna_margin / 100.0)}]
    set choice ""
    foreach candidate [lsort -dictionary [lsearch -all -inline -regexp $masters "^${family}\\d+\$"]] {
      if {$candidate in $dont_use} continue
      set capacitance [input_capacitance $candidate $port]
      if {$capacitance >= $need && ($choice eq "" || $capacitance < [input_capacitance $choice $port])} {
        set choice $candidate
      }
    }
    if {$choice eq ""} {
      utl::warn FLW 78 "$pin over its antenna ratio by [format %.2f $factor], and no kind of $family has the gate area"
      continue
    }
    replace_cell [$inst getName] $choice
    dict set upsized [$inst getName] [list $master $choice $factor]
    utl::info FLW 77 [format "%s over its antenna ratio by %.2f: %s becomes %s" $pin $factor $master $choice]
  }
  if {[dict size $upsized]} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    set reach [expr {round(10.0 * $dbu)}]
    set freed {}
    dict for {name change} $upsized {
      lassign [[$block findInst $name] getLocation] x0 y0
      foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] eq "LOCKED" && abs($x - $x0) <= $reach && abs($y - $y0) <= $reach} {
          $inst setPlacementStatus PLACED
          lappend freed $inst
        }
      }
    }
    if {[legalize -max_displacement 30]} {
      utl::warn FLW 78 "no placement within 30 um for the upsized gates, so they keep their masters"
      dict for {name change} $upsized {
        replace_cell $name [lindex $change 0]
      }
      foreach inst $freed {
        $inst setLocation {*}[lindex [dict get $before [$inst getName]] 1]
        $inst setOrient [lindex [dict get $before [$inst getName]] 2]
      }
    }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    utl::info FLW 74 "[orient_to_rows] cells turned to face their rows"
    global_connect
    check_placement
    set rewired {}
    foreach inst [$block getInsts] {
      if {[dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation] \
          [$inst getOrient]]} continue
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set rewired [$net getName] 1
        }
      }
    }
    utl::info FLW 76 "[dict size $upsized] gates upsized for their antenna ratio, [llength $freed] neighbours free,\
      [dict size $rewired] nets routed again"
    route_nets [dict keys $rewired]
    route_and_mend
  }
}
release_trunks $fixed_trunks
set antennas [check_antennas -report_file $reports/antennas_eco.rpt]

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set violations [drc_count $reports/eco_drc.rpt]
}
if {$violations} {
  utl::error FLW 96 "the ECO's detailed route leaves $violations violations, listed in $reports/eco_drc.rpt"
}

save_stage $output

# Timing on the new routes
extract $output $output_spef
read_corners $output_spef
set end [corner_figures]
set after [report_corners "after the ECO" $end]
write_figures $figures_file $end $violations $antennas
set channel [open $reports/eco.rpt w]
puts $channel "$before\n\n$after"
close $channel
foreach spef [list $input_spef $output_spef] {
  foreach corner {slow typ fast} {
    file delete [file rootname $spef]_$corner.spef
  }
}
