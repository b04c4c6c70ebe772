# Stitch slice floorplan: outline, bank macros, rows and ports

source flow/common.tcl
load_design $::env(STAGE_INPUT)
read_constraints $func_sdc

# Synthesis buffers go; repair after placement buffers what needs it.
remove_buffers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell area once every flop is replaced by its scan twin, which the kit names with an s before the function
set cell_area 0.0
set scan_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend banks $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {[$master isSequential] && $twin ne "NULL"} {
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
if {[llength $banks] != 4} {
  utl::error FLW 10 "expected four bank macros, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Both macro rows with their halos span the two columns, the central gap and the east halo. Only the inner row has
# a halo on both long edges, since the core edge bounds the outer row.
set rows_width [expr {2 * $bank_width + $bank_gap + $halo}]
set rows_height [expr {2 * $bank_height + 2 * $halo_pins + $halo}]
set blocked_area [expr {$rows_width * $rows_height}]
set placed_area [expr {($cell_area + $scan_area) * (1 + $repair_growth)}]

# The outline is the one fixed at RTL freeze. The core keeps whole rows and sites inside it.
set site_width 0.48
set row_height 3.78
lassign $die_size die_width die_height
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
set placeable [expr {$core_width * $core_height - $blocked_area}]
utl::info FLW 11 [format "cells %.0f um2, scan twins %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um,\
 %.1f%% of the placeable area expected after repair" $cell_area $scan_area $core_width $core_height $die_width \
  $die_height [expr {100 * $placed_area / $placeable}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers

# Bank macros: bank 0 in the outer row at the north core edge, bank 1 in the inner row, mirrored so that both rows'
# pins face the channel between them. The Q macros are mirrored into the east column, so that the weight-sum bytes of
# both words meet at the central gap.
set core_left $margin_x
set core_top [expr {$margin_y + $core_height}]
set outer_y [expr {$core_top - $bank_height}]
set inner_y [expr {$outer_y - 2 * $halo_pins - $channel_cells - $bank_height}]
set east_x [expr {$core_left + ceil(($bank_width + $bank_gap) / $site_width) * $site_width}]
foreach inst $banks {
  set name [$inst getName]
  if {![regexp {bank([01])_([iq])} $name -> bank word]} {
    utl::error FLW 12 "bank macro $name is named neither bank0 nor bank1, I nor Q"
  }
  set x [expr {$word eq "i" ? $core_left : $east_x}]
  set y [expr {$bank == 0 ? $outer_y : $inner_y}]
  set orientation [dict get {0i R0 0q MY 1i MX 1q R180} $bank$word]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 13 [format "%s at %.2f %.2f %s" $name $x $y $orientation]
}

# Halos: rows stop 20 um from every macro edge, and a blockage widens that to 40 um along the pin edges
cut_rows -halo_width_x $halo -halo_width_y $halo
set channel_top [expr {$outer_y - $halo}]
set channel_bottom [expr {$inner_y + $bank_height + $halo}]
set columns_right [expr {$east_x + $bank_width + $halo}]
create_blockage -region [list $core_left [expr {$channel_top - $halo_pins + $halo}] $columns_right $channel_top]
create_blockage -region [list $core_left $channel_bottom $columns_right [expr {$channel_bottom + $halo_pins - $halo}]]

# The gap between the columns is kept free of cells, which would take its tracks and pins from the clock trunks and
# the weight-sum bytes that cross the rows there
set gap_left [expr {$core_left + $bank_width}]
foreach y [list $inner_y $outer_y] {
  create_blockage -region [list $gap_left $y $east_x [expr {$y + $bank_height}]]
}

# Ports, grouped by interface along the east end of the south edge, alternating between two layers. From west to
# east: scan and test, clock and reset, then the data interfaces with the distributor's beat nearest the corner. The
# clock pin is on the trunk layer, so that its trunk leaves the pin on Metal4 with no via stack, and the pins on
# either side of it are on Metal2: a neighbour on Metal4 at the port pitch would break the trunk's double spacing.
# Only the layers differ from an alternation, not the places.
set groups {scan_* test_mode clk rst_n sts_* coh_* rd_* cfg_* vox_*}
set ports {}
foreach pattern $groups {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  foreach name [lsort -dictionary $names] {
    if {$name ni $ports} {
      lappend ports $name
    }
  }
}
set x [expr {floor(($die_width - $port_corner - [llength $ports] * $port_pitch) / $site_width) * $site_width}]
set y [expr {[lindex $port_size 1] / 2}]
set index 0
set clock_index [lsearch -exact $ports clk]
foreach port $ports {
  set layer [lindex $port_layers [expr {$index % [llength $port_layers]}]]
  set size $port_size
  if {$index == $clock_index} {
    set layer $clock_port_layer
    set size $clock_port_size
  } elseif {abs($index - $clock_index) == 1} {
    set layer $clock_neighbour_layer
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  set x [expr {$x + $port_pitch}]
  incr index
}
utl::info FLW 14 "[llength $ports] ports on the south edge"
# The abstract marks the clock pin as a clock
[[ord::get_db_block] findBTerm clk] setSigType CLOCK

save_stage $::env(STAGE_OUTPUT)
