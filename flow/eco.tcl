source flow/common.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/route.tcl
load_checkpoint $build/5_2_detail_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]

# PARASITICS
# The routed stage's own extraction is read, since extracting here would drop the router's patches
read_routed_parasitics $build/5_2_detail_route.spef
report_stage 5_3_eco.before
report_hold 5_3_eco.before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco.before.electrical.txt

proc placement_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# REPAIR
set_max_fanout $max_fanout [current_design]
set before [placement_snapshot]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_percent
repair_hold $eco_hold_margin

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move
set repaired [placement_snapshot]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $repaired $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# CHANGES
set after [placement_snapshot]
set added {}
set resized {}
set moved {}
set removed {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
    lappend resized $name
  } elseif {$state ne [dict get $before $name]} {
    lappend moved $name
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
set changes [open $reports/5_3_eco.changes.txt w]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
  puts $changes "$kind [llength $names]"
  foreach name $names {
    puts $changes "  $name [dict get [expr {$kind eq "removed" ? $before : $after}] $name]"
  }
}
close $changes
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed"

# ROUTING
# New and resized cells' nets take new guides; if any cell changed, every signal net is routed again
# in place (flow/route.tcl), since the router cannot be trusted with the wires of a reloaded database
set congestion_report $reports/5_3_eco.congestion
tee -file $congestion_report.txt [list global_route -end_incremental -congestion_report_file $congestion_report.rpt \
  -allow_congestion -verbose]
check_routing_overflow $congestion_report.txt
if {[llength [concat $added $resized $moved $removed]]} {
  route_in_place 5_3_eco
} else {
  puts "eco: nothing changed, the routing stands as it was"
}

# RESULT
write_def $build/5_3_eco.def
write_db $build/5_3_eco.unchecked.odb
annotate_routed_parasitics $build/5_3_eco.spef
report_stage 5_3_eco
report_hold 5_3_eco
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $reports/5_3_eco.paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/5_3_eco.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco.electrical.txt
check_supplies
check_vt_share
file rename -force $build/5_3_eco.unchecked.odb $build/5_3_eco.odb
