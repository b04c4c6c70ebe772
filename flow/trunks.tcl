# Clock trunks routed ahead of every other net and held as fixed wiring while the rest is routed
#
# The trunk layers bind only the global router: given the trunks together with every other net, the detailed router
# reached about 40% of the trunk pins through Metal2 and Metal3 jogs, and ran trunk segments on Metal2 beside the
# bank rows. Routed alone, on Metal4 and Metal5 with Metal3 as the lowest layer of their pin access, the trunks come
# out wholly on the trunk layers. The router then has to route the other nets without moving them. It reads a
# net's wiring back without its non-default rule, at the default width, and it keeps its state from one call to the
# next in a session, so the trunks are held as special wiring of their true shapes, which it never reroutes, while
# the other nets are routed, and become ordinary wiring again with their rule afterwards.

# The trunk layers by name, from a range such as Metal4-Metal5
proc trunk_layer_names {} {
  global trunk_layers
  lassign [split $trunk_layers -] first last
  set names {}
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $first} {
      set inside 1
    }
    if {$inside} {
      lappend names [$layer getName]
    }
    if {[$layer getName] eq $last} break
  }
  if {[lindex $names end] ne $last} {
    utl::error FLW 116 "no routing layers $trunk_layers"
  }
  return $names
}

# The ruled clock nets, which the route stage gave the trunk rule
proc trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
      lappend trunks $net
    }
  }
  return $trunks
}

# A net's global routing guides are taken off and given back, so that the detailed router leaves the net alone
proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  return $guides
}
proc give_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer box congested term jumper
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    if {$term} {
      $new setIsConnectedToTerm 1
    }
    if {$jumper} {
      $new setIsJumper 1
    }
  }
}

# A partition's pins on the trunk layers keep their way out. Routed alone, a top trunk ran along a slice's pin
# row 0.6 um from the pins, over the Metal4 tracks that two pins of other nets needed to leave the slice, and the
# second pass could not clear the four violations that this left. While the trunks are routed, each such pin gets
# an obstruction on its own layer from the partition's edge out to this distance, as wide as the pin and a spacing
# on either side. Returns the obstructions.
set escape_reach 3.0
proc reserve_pin_escapes {} {
  global partition escape_reach
  if {![info exists partition]} {
    return {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($escape_reach * $dbu)}]
  set trunk_layers [trunk_layer_names]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set outline [$inst getBBox]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
      set layers [lsort -unique [lmap shape [join [lmap mpin [[$term getMTerm] getMPins] {$mpin getGeometry}]] {
        [$shape getTechLayer] getName}]]
      if {[llength $layers] != 1 || [lindex $layers 0] ni $trunk_layers} continue
      set layer [[ord::get_db_tech] findLayer [lindex $layers 0]]
      set side [$layer getSpacing]
      set pin [$term getBBox]
      lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x1 y1 x2 y2
      if {$y2 >= [$outline yMax]} {
        set box [list [expr {$x1 - $side}] $y2 [expr {$x2 + $side}] [expr {$y2 + $reach}]]
      } elseif {$y1 <= [$outline yMin]} {
        set box [list [expr {$x1 - $side}] [expr {$y1 - $reach}] [expr {$x2 + $side}] $y1]
      } elseif {$x2 >= [$outline xMax]} {
        set box [list $x2 [expr {$y1 - $side}] [expr {$x2 + $reach}] [expr {$y2 + $side}]]
      } elseif {$x1 <= [$outline xMin]} {
        set box [list [expr {$x1 - $reach}] [expr {$y1 - $side}] $x1 [expr {$y2 + $side}]]
      } else {
        continue
      }
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  utl::info FLW 118 "[llength $obstructions] partition pins on the trunk layers keep their way out"
  return $obstructions
}

# Detailed route of the trunks alone. Every other net's guides are held back, so the router leaves those nets
# unrouted, and are given back afterwards. This is the session's first detailed route.
proc route_trunks_alone {arguments} {
  global signal_layers trunk_layers antenna_rounds antenna_diode antenna_margin antenna_repair_arguments
  set block [ord::get_db_block]
  set trunks [trunk_nets]
  set held {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial]} continue
    set guides [take_guides $net]
    if {[llength $guides]} {
      dict set held $net $guides
    }
  }
  utl::info FLW 110 "[llength $trunks] clock trunks routed alone, the guides of [dict size $held] other nets held back"
  set escapes [reserve_pin_escapes]
  set_routing_layers -signal $trunk_layers -clock $trunk_layers
  detailed_route {*}$arguments -via_access_layer Metal3

  # Diodes for the trunks. Once the trunks are held, the antenna rounds of the other nets no longer see them, so
  # their own rounds run here, while they are the only nets routed and this session's global route still holds.
  set round 0
  while {[check_antennas] && $round < $antenna_rounds} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin {*}$antenna_repair_arguments
    global_connect
    detailed_route {*}$arguments -via_access_layer Metal3
    incr round
  }
  foreach obstruction $escapes {
    odb::dbObstruction_destroy $obstruction
  }
  set rerouted 0
  dict for {net guides} $held {
    if {[llength [$net getGuides]]} {
      incr rerouted
      $net clearGuides
    }
    give_guides $net $guides
  }
  if {$rerouted} {
    utl::warn FLW 119 "$rerouted held nets got guides from the trunks' antenna rounds, which were replaced"
  }
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  set unrouted {}
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    utl::error FLW 111 "[llength $unrouted] clock trunks not routed alone: [lrange $unrouted 0 4]"
  }
}

# Trunks that the router left in a violation lose their wiring, so that they are routed again with the other nets
# and not held; each is then an ordinary trunk, which the trunk check may fail. Returns their names.
proc unroute_trunk_violations {report} {
  set block [ord::get_db_block]
  set names {}
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach {match source} [regexp -all -inline {net:(\S+)} $sources] {
          set net [$block findNet $source]
          if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && $source ni $names} {
            lappend names $source
          }
        }
      }
    }
    close $channel
  }
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 115 "clock trunk $name left in a violation when routed alone, so it is routed with the other nets"
  }
  return $names
}

# The patches that the router adds to a net's wiring (RECT in DEF, where a via's pad would break the minimum area
# rule), by net name: a list of layer and box each. The wire path iterator leaves them out, and odb gives no other
# way to read them, so they are read from a DEF of the block.
proc wire_patches {names folder} {
  set def [file join $folder trunk_patches.def]
  write_def $def
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  # A layer and the point that the patch's offsets start from, then the offsets
  set pattern {(?:ROUTED|FIXED|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+|MASK\s+\d+\s+)*}
  append pattern {\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)}
  set patches {}
  set channel [open $def]
  set inside 0
  set net ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set net [expr {[dict exists $wanted $name] ? $name : ""}]
    }
    if {$net eq "" || ![string match *RECT* $line]} continue
    if {![regexp $pattern $line -> layer x y x1 y1 x2 y2]} {
      utl::error FLW 117 "unparsed patch in $def: $line"
    }
    dict lappend patches $net [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  close $channel
  file delete $def
  return $patches
}

# The router narrows a ruled wire to the default width within three track pitches of an instance pin's access
# point, on that point's layer (its automatic taper, which no option turns off). Standard cells' access points lie
# below the trunk layers, but the slices' clk pins are on Metal4, and in run 20 each of the four top trunks into
# them kept 1.7 to 2.1 um of Metal4 at the default width in front of the pin. Each such segment on a trunk layer
# gets the net's rule back, with its points and end extensions as the router drew them. The wiring is written anew
# from a DEF of the block, since odb's Tcl reads neither a point's extension nor a patch. Returns the names of the
# nets rewritten.
#
# A segment that gets its rule back and runs into a partition must stay on the partition's pin, which is as wide as
# the rule's wire, since the partition's obstruction covers the rest of its outline. The router may end the narrow
# wire off the pin's centre line (0.095 um off on the mirrored slices in run 22, whose ruled ends then overlapped the
# obstruction), so such a segment moves onto the centre line, and the points of other segments that it shared move
# with it. A net where that would move a via or bend another segment keeps the router's places, with a warning.
proc restore_tapers {folder} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layers [trunk_layer_names]
  set def [file join $folder trunk_tapers.def]
  write_def $def
  set channel [open $def]
  set text [read $channel]
  close $channel
  file delete $def
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text $first]
  if {$first < 0 || $last < 0} {
    utl::error FLW 122 "no NETS section in the DEF of [$block getName]"
  }
  # A narrowed wire: two points or more on a trunk layer without the rule. The router's vias and patches are written
  # without the rule too, and stay as they are.
  set narrow {^(\S+)\s+TAPER\s+\([^)]*\)\s+\([^)]*\)}
  set rewritten {}
  set aligned 0
  foreach statement [lrange [split [string range $text $first $last] ";"] 1 end] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {![regexp {\+\s+(ROUTED|FIXED)\s+(.*)$} $statement -> type routing]} continue
    set lines [split [string trim [regsub -all {\s+NEW\s+} " $routing" "\n"]] \n]
    set tapered 0
    foreach line $lines {
      if {[regexp $narrow $line -> layer] && $layer in $layers} {
        set tapered 1
      }
    }
    if {!$tapered} continue
    set ndr [$net getNonDefaultRule]

    # Segments: layer, whether the rule applies, whether it was given back, and the items in order: a point
    # {P x y ext}, a via {V name} or a patch {R dx1 dy1 dx2 dy2}
    set segments {}
    foreach line $lines {
      set words [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $line]]
      set words [lassign $words layer_name]
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        utl::error FLW 123 "$name: no layer $layer_name in: $line"
      }
      set ruled [expr {[$ndr getLayerRule $layer] ne "NULL"}]
      set restored 0
      if {[lindex $words 0] eq "TAPER"} {
        set words [lrange $words 1 end]
        if {$layer_name in $layers && [regexp $narrow $line] && $ruled} {
          set restored 1
        } else {
          set ruled 0
        }
      }
      set items {}
      set x ""
      set y ""
      while {[llength $words]} {
        set words [lassign $words word]
        if {$word eq "("} {
          set end [lsearch -exact $words ")"]
          set values [lrange $words 0 [expr {$end - 1}]]
          set words [lrange $words [expr {$end + 1}] end]
          lassign $values new_x new_y ext
          if {$new_x ne "*"} {
            set x $new_x
          }
          if {$new_y ne "*"} {
            set y $new_y
          }
          if {![string is integer -strict $x] || ![string is integer -strict $y]
              || ($ext ne "" && ![string is integer -strict $ext]) || [llength $values] > 3} {
            utl::error FLW 124 "$name: unparsed point ( $values ) in: $line"
          }
          lappend items [list P $x $y $ext]
        } elseif {$word eq "RECT"} {
          if {[llength $words] < 6 || [lindex $words 0] ne "(" || [lindex $words 5] ne ")"} {
            utl::error FLW 124 "$name: unparsed patch in: $line"
          }
          lappend items [list R {*}[lrange $words 1 4]]
          set words [lrange $words 6 end]
        } elseif {[$tech findVia $word] ne "NULL" || [$block findVia $word] ne "NULL"} {
          lappend items [list V $word]
        } else {
          utl::error FLW 124 "$name: unparsed word $word in: $line"
        }
      }
      lappend segments [list $layer $ruled $restored $items]
    }

    # Segments given back their rule that run into a partition off its pin move onto the pin's centre line
    set moves {}
    foreach segment $segments {
      lassign $segment layer ruled restored items
      if {!$restored} continue
      set points [lmap item $items {expr {[lindex $item 0] eq "P" ? [lrange $item 1 2] : [continue]}}]
      set xs [lsort -unique -integer [lmap point $points {lindex $point 0}]]
      set ys [lsort -unique -integer [lmap point $points {lindex $point 1}]]
      set half [expr {[[$ndr getLayerRule $layer] getWidth] / 2}]
      foreach term [$net getITerms] {
        if {![[[$term getInst] getMaster] isBlock]} continue
        set outline [[$term getInst] getBBox]
        set pin [$term getBBox]
        if {[llength $xs] == 1} {
          lassign [list [lindex $xs 0] [lindex $ys 0] [lindex $ys end]] at low high
          set inside [expr {$high > [$outline yMin] && $low < [$outline yMax]
            && $at >= [$outline xMin] && $at <= [$outline xMax]}]
          set off [expr {$at - $half < [$pin xMin] || $at + $half > [$pin xMax]}]
          set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set fits [expr {[$pin xMax] - [$pin xMin] >= 2 * $half}]
        } elseif {[llength $ys] == 1} {
          lassign [list [lindex $ys 0] [lindex $xs 0] [lindex $xs end]] at low high
          set inside [expr {$high > [$outline xMin] && $low < [$outline xMax]
            && $at >= [$outline yMin] && $at <= [$outline yMax]}]
          set off [expr {$at - $half < [$pin yMin] || $at + $half > [$pin yMax]}]
          set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
          set fits [expr {[$pin yMax] - [$pin yMin] >= 2 * $half}]
        } else {
          continue
        }
        if {!$inside || !$off} continue
        if {!$fits} {
          utl::warn FLW 126 "$name: the pin of [[$term getInst] getName] is narrower than the rule's wire"
          continue
        }
        foreach point $points {
          lassign $point x y
          dict set moves $point [expr {[llength $xs] == 1 ? [list $centre $y] : [list $x $centre]}]
        }
      }
    }
    if {[dict size $moves]} {
      set moved {}
      set refused ""
      foreach segment $segments {
        lassign $segment layer ruled restored items
        set new_items {}
        set at ""
        foreach item $items {
          if {[lindex $item 0] eq "P"} {
            lassign $item kind x y ext
            set at [list $x $y]
            if {[dict exists $moves $at]} {
              lassign [dict get $moves $at] x y
            }
            lappend new_items [list P $x $y $ext]
          } elseif {[lindex $item 0] eq "V" && [dict exists $moves $at]} {
            set refused "a via at ($at) would move"
            lappend new_items $item
          } else {
            lappend new_items $item
          }
        }
        set points [lmap item $new_items {expr {[lindex $item 0] eq "P" ? [lrange $item 1 2] : [continue]}}]
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
          if {[lindex $a 0] != [lindex $b 0] && [lindex $a 1] != [lindex $b 1]} {
            set refused "a segment from ($a) to ($b) would bend"
          }
        }
        lappend moved [list $layer $ruled $restored $new_items]
      }
      if {$refused eq ""} {
        set segments $moved
        incr aligned
      } else {
        utl::warn FLW 127 "$name keeps its ends off the partition pin's centre line: $refused"
      }
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach segment $segments {
      lassign $segment layer ruled restored items
      if {$ruled} {
        $encoder newPath $layer $type [$ndr getLayerRule $layer]
      } else {
        $encoder newPath $layer $type
      }
      foreach item $items {
        switch [lindex $item 0] {
          P {
            lassign $item kind x y ext
            if {$ext eq ""} {
              $encoder addPoint $x $y
            } else {
              $encoder addPoint $x $y $ext
            }
          }
          R {
            $encoder addRect {*}[lrange $item 1 4]
          }
          V {
            set via [$tech findVia [lindex $item 1]]
            if {$via ne "NULL"} {
              $encoder addTechVia $via
            } else {
              $encoder addVia [$block findVia [lindex $item 1]]
            }
          }
        }
      }
    }
    $encoder end
    lappend rewritten $name
  }
  utl::info FLW 125 "[llength $rewritten] clock trunks had wire narrowed at a pin on a trunk layer and got their rule\
    back, $aligned of them moved onto a partition pin's centre line: [lrange $rewritten 0 4]"
  return $rewritten
}

# The route stage's detailed route in two sessions. This session's first detailed route takes the trunks alone;
# a session of its own then routes every other net with the trunks held, runs the antenna rounds, and writes the
# stage's database (flow/route_detail.tcl).
proc route_in_two_sessions {reports} {
  global route_iterations
  if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
  }
  set trunk_drc $reports/route_trunks_drc.rpt
  file delete $trunk_drc
  route_trunks_alone [list -output_drc $trunk_drc -droute_end_iter $route_iterations -verbose 1]
  unroute_trunk_violations $trunk_drc
  restore_tapers [file dirname $::env(STAGE_OUTPUT)]
  set trunks_db [file join [file dirname $::env(STAGE_OUTPUT)] 5_1_trunks.odb]
  save_stage $trunks_db
  set ::env(STAGE_INPUT) $trunks_db
  exec openroad -no_init -threads [ord::thread_count] -exit flow/route_detail.tcl >@ stdout 2>@ stderr
}

# Each routed trunk gets special wiring of the same shapes, wires at their drawn width, vias at their origins and
# the router's patches, and is marked special, which the detailed router reads as fixed wiring and leaves alone. Its
# own wiring is detached from it, since the router destroys the wiring of a special net as it writes its results,
# and its guides are held back, since the router stops on the guides of a special net (DRT-0218). The router keeps
# other nets at a layer's own spacing from fixed wiring, not at the rule's, so on the trunk layers each wire is held
# wider by the difference on either side, which keeps the rule's double spacing. Returns the held nets with their
# guides and wiring.
proc hold_trunks {} {
  global trunk_layers
  set tech [ord::get_db_tech]
  set widen {}
  foreach name [trunk_layer_names] {
    set layer [$tech findLayer $name]
    set rule_spacing 0
    foreach net [trunk_nets] {
      set rule [[$net getNonDefaultRule] getLayerRule $layer]
      if {$rule ne "NULL"} {
        set rule_spacing [expr {max($rule_spacing, [$rule getSpacing])}]
      }
    }
    dict set widen $name [expr {max(0, $rule_spacing - [$layer getSpacing])}]
  }
  set names [lmap net [trunk_nets] {$net getName}]
  set patches [wire_patches $names [file dirname $::env(STAGE_OUTPUT)]]
  set held {}
  set patched 0
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [trunk_nets] {
    if {[$net getWire] eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set point [$shape cget -point]
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        } else {
          set layer [$box getTechLayer]
          # 1 horizontal, 2 vertical: the long side, or the layer's direction for a square
          set dx [expr {[$box xMax] - [$box xMin]}]
          set dy [expr {[$box yMax] - [$box yMin]}]
          set direction [expr {$dx > $dy ? 1 : $dy > $dx ? 2 : [$layer getDirection] eq "HORIZONTAL" ? 1 : 2}]
          set d [expr {[dict exists $widen [$layer getName]] ? [dict get $widen [$layer getName]] : 0}]
          odb::dbSBox_create $swire $layer [expr {[$box xMin] - $d}] [expr {[$box yMin] - $d}] \
            [expr {[$box xMax] + $d}] [expr {[$box yMax] + $d}] STRIPE $direction
        }
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        set d [expr {[dict exists $widen $name] ? [dict get $widen $name] : 0}]
        set direction [expr {$x2 - $x1 > $y2 - $y1 ? 1 : $y2 - $y1 > $x2 - $x1 ? 2 \
          : [$layer getDirection] eq "HORIZONTAL" ? 1 : 2}]
        odb::dbSBox_create $swire $layer [expr {$x1 - $d}] [expr {$y1 - $d}] [expr {$x2 + $d}] [expr {$y2 + $d}] \
          STRIPE $direction
        incr patched
      }
    }
    $net setSpecial
    set wire [$net getWire]
    $wire detach
    dict set held $net [list [take_guides $net] $wire]
  }
  # The router reuses the access points that the database holds for each pin, and with pins on special nets among
  # them it stopped on a signal 11 as it wrote them back (in dbITerm::setAccessPoint). With the access points
  # cleared, it finds them all again and writes them back whole.
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
    foreach term [$inst getITerms] {
      $term clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set widths [join [lmap {name d} $widen {format "%s %.2f um" $name [expr {double($d) / $dbu}]}] ", "]
  utl::info FLW 112 "[dict size $held] clock trunks held as fixed wiring with $patched patches, widened by $widths"
  return $held
}

# The held trunks become ordinary nets again, with their own wiring and rule. The router must have left that wiring
# as it was.
proc release_trunks {held} {
  set changed {}
  dict for {net kept} $held {
    lassign $kept guides wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      lappend changed [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    give_guides $net $guides
  }
  if {[llength $changed]} {
    utl::error FLW 113 "the router wired [llength $changed] held clock trunks: [lrange $changed 0 4]"
  }
  utl::info FLW 114 "[dict size $held] clock trunks released"
}
