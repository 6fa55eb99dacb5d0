# Stage checks. Each one stops the stage with an error that names what failed.

proc check_constraints {{mode flow}} {
  global reports
  # Every endpoint constrained, every clock defined, no input or output without a delay
  set file_name $reports/check_setup.$mode.txt
  check_setup -verbose > $file_name
  set file [open $file_name]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    puts $text
    error "check_setup reported problems in $mode mode, see $file_name"
  }
  puts "constraints: check_setup clean in $mode mode"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name has orientation [$inst getOrient], not N or FN"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] macro placement faults"
  }
  puts "macros: [llength $macros] placed legally"
}

# Before legal placement the grid alone is checked, since cells are not yet on their rails
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on VDD or VSS"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supplies: every supply pin connected, VDD and VSS grids whole"
}

proc check_vt_share {} {
  global slvt_max_share
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / max(1, $cells)}]
  if {$share > $slvt_max_share} {
    error "SLVT cells are [format %.1f [expr {100 * $share}]]% of the cells, above [expr {100 * $slvt_max_share}]%"
  }
  puts "threshold voltage: SLVT [format %.1f [expr {100 * $share}]]% of $cells cells"
}
