source flow/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# CORE SIZE
# Standard cells and macros of the synthesized netlist fill the core to the target utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  # The aspect applies to the die, which is the block's outline, and the core is the die less its margins
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set die_height [expr {(($core_aspect + 1) * $core_margin + sqrt(pow(($core_aspect - 1) * $core_margin, 2) + $core_aspect * $core_area)) / $core_aspect}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set core_width [expr {$core_aspect * $die_height - 2 * $core_margin}]
}
set core_height [expr {round(ceil($core_height / $row_height)) * $row_height}]
set core_width [expr {round(ceil($core_width / $site_width / $bank_tiles)) * $bank_tiles * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Banks 0 to 3 line the north edge and banks 4 to 7 the south edge, one tile each from the west, and
# the two group SRAMs close the rows at the east edge. Every SRAM turns its pin edge to its own logic
# and the bank logic faces the centre: tiles west of the centre hold the SRAM at their west end,
# mirrored (FN), the others at their east end (N).
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set core_cx [expr {($core_lx + $core_ux) / 2}]
set tile [expr {($core_ux - $core_lx) / $bank_tiles}]

set banks {}
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $bank_macro} {
    if {![regexp {bank\D*(\d+)} $name -> index]} {
      error "no bank number in the name of $name"
    }
    lappend banks [list $index $inst]
  } elseif {$master eq $group_macro} {
    set index [lindex [regexp -all -inline {\d+} $name] end]
    lappend groups [list $index $inst]
  }
}
if {[llength $banks] != 8 || [llength $groups] != 2} {
  error "expected 8 $bank_macro and 2 $group_macro, found [llength $banks] and [llength $groups]"
}

# Pins land on M4 tracks, so the macro origin moves inward by less than one track pitch from the edge
set track_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
proc on_track {inst y inward} {
  global track_origin track_step
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [[lindex [$mterm getMPins] 0] getBBox]
      set offset [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set steps [expr {($y + $offset - $track_origin) / double($track_step)}]
  set steps [expr {$inward > 0 ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$track_origin + $steps * $track_step - $offset}]
}

set macro_sites {}
foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set north [expr {$index < 4}]
  set tile_west [expr {$core_lx + $column * $tile}]
  set tile_east [expr {$tile_west + $tile}]
  if {$tile_east <= $core_cx} {
    lappend macro_sites [list $inst $tile_west $north MY]
  } else {
    lappend macro_sites [list $inst [expr {$tile_east - [[$inst getMaster] getWidth]}] $north R0]
  }
}
foreach entry [lsort -index 0 $groups] north {1 0} {
  set inst [lindex $entry 1]
  lappend macro_sites [list $inst [expr {$core_ux - [[$inst getMaster] getWidth]}] $north R0]
}
foreach entry $macro_sites {
  lassign $entry inst x north orient
  if {$north} {
    set y [on_track $inst [expr {$core_uy - [[$inst getMaster] getHeight]}] -1]
  } else {
    set y [on_track $inst $core_ly 1]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

# Rows under the macros and their keep-out are removed
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set west [ports_matching $pins_west]
set east [ports_matching $pins_east]
set north [ports_matching $pins_north]
set south [ports_matching $pins_south]
set sided [concat $west $east $north $south]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $sided [$bterm getName]] < 0} {
    error "port [$bterm getName] has no edge in the pin settings"
  }
}

# Edge intervals taken by macros, in um, with their keep-out
proc macro_spans {side} {
  global dbu halo_x halo_y row_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set reach [expr {round($row_height * $dbu)}]
    switch $side {
      top { set touches [expr {[$box yMax] > [$core yMax] - $reach}] }
      bottom { set touches [expr {[$box yMin] < [$core yMin] + $reach}] }
      right { set touches [expr {[$box xMax] > [$core xMax] - $reach}] }
      left { set touches [expr {[$box xMin] < [$core xMin] + $reach}] }
    }
    if {!$touches} continue
    if {$side in {top bottom}} {
      lappend spans [list [expr {double([$box xMin]) / $dbu - $halo_x}] [expr {double([$box xMax]) / $dbu + $halo_x}]]
    } else {
      lappend spans [list [expr {double([$box yMin]) / $dbu - $halo_y}] [expr {double([$box yMax]) / $dbu + $halo_y}]]
    }
  }
  return [lsort -real -index 0 $spans]
}

# The free interval of an edge that holds the given point
proc free_interval {side point length} {
  set low 0.0
  foreach span [macro_spans $side] {
    lassign $span start end
    if {$end <= $point} {
      set low [expr {max($low, $end)}]
    } elseif {$start >= $point} {
      return [list $low $start]
    } else {
      error "the centre of the $side edge lies under a macro"
    }
  }
  return [list $low $length]
}

set excludes {}
foreach side {top bottom right left} {
  foreach span [macro_spans $side] {
    lappend excludes -exclude [format "%s:%.3f-%.3f" $side {*}$span]
  }
}

set die_centre_x [expr {$die_width / 2}]
set die_centre_y [expr {$die_height / 2}]
lassign [free_interval top $die_centre_x $die_width] north_low north_high
lassign [free_interval bottom $die_centre_x $die_width] south_low south_high
lassign [free_interval right $die_centre_y $die_height] east_low east_high

# PINS ON TRACKS
# A pin is as deep as the placer makes them and lies on a track of its layer, inside the die
set pin_width 0.024
set pin_depth 0.084
proc track_near {layer_name axis position} {
  global dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($position * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

# hclk at the middle of the north edge
place_pin -pin_name hclk -layer $pin_layer_vertical -pin_size [list $pin_width $pin_depth] \
  -location [list [track_near $pin_layer_vertical x $die_centre_x] [expr {$die_height - $pin_depth / 2}]]

# WEST PINS
# clk enters at the middle of the edge. Lanes 0 and 1 and rst_n enter north of it, lanes 2 and 3 and
# the request port south of it, each bus in bit order between its valid and ready. The pins are spread
# evenly over the free part of each half, so that the clock root keeps its double-spacing rule up to its
# pin and the lane registers spread along the ingress.
proc bus_bits {ports bus} {
  lsort -dictionary [lsearch -all -inline -glob $ports "$bus\\\[*"]
}
proc lane_pins {ports groups} {
  set names {}
  foreach group $groups {
    lappend names ${group}_valid {*}[bus_bits $ports ${group}_data] ${group}_ready
  }
  return $names
}
set west_north [concat [lane_pins $west {evt0 evt1}] rst_n]
set west_south [lane_pins $west {evt2 evt3 req}]
if {[lsort [concat $west_north clk $west_south]] ne [lsort $west]} {
  error "the west pin order does not hold exactly the west ports"
}
lassign [free_interval left $die_centre_y $die_height] west_low west_high
set clk_y [track_near $pin_layer_horizontal y $die_centre_y]
place_pin -pin_name clk -layer $pin_layer_horizontal -pin_size [list $pin_depth $pin_width] \
  -location [list [expr {$pin_depth / 2}] $clk_y]
set clock_gap 0.3
foreach names [list $west_north $west_south] top [list $west_high [expr {$clk_y - $clock_gap}]] \
    bottom [list [expr {$clk_y + $clock_gap}] $west_low] {
  set pitch [expr {($top - $bottom) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [track_near $pin_layer_horizontal y [expr {$top - ($index + 0.5) * $pitch}]]
    place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size [list $pin_depth $pin_width] \
      -location [list [expr {$pin_depth / 2}] $y]
    incr index
  }
}

set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $east_low $east_high]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $north hclk] -region [format "top:%.3f-%.3f" $north_low $north_high]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $south_low $south_high]

# Bus bits stay together and in order
foreach bus [lsort -unique [regsub -all {\[\d+\]} [concat $east $north $south] {}]] {
  set bits [lsort -dictionary [lsearch -all -inline -glob [concat $east $north $south] "$bus\\\[*"]]
  if {[llength $bits] > 1} {
    set_io_pin_constraint -group -order -pin_names $bits
  }
}

# The other north pins keep half a micron from hclk, for its double-spacing rule
set hclk_x [track_near $pin_layer_vertical x $die_centre_x]
lappend excludes -exclude [format "top:%.3f-%.3f" [expr {$hclk_x - 0.5}] [expr {$hclk_x + 0.5}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excludes

# REPORT
set start_area [expr {$cell_area + $macro_area}]
set report [open $reports/2_1_floorplan.txt w]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100 * $start_area / $core_width / $core_height}]]
puts $report [format "bank_pitch_um %.3f" [expr {double($tile) / $dbu}]]
close $report
puts [exec cat $reports/2_1_floorplan.txt]

write_def $build/2_1_floorplan.def
save_checkpoint 2_1_floorplan
