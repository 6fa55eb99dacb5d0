source flow/common.tcl
source flow/checks.tcl
load_checkpoint $build/3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock net back through buffers and clock gates to its port
proc clock_port {net} {
  global clock_port_of
  if {[info exists clock_port_of($net)]} {
    return $clock_port_of($net)
  }
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set port [[lindex $bterms 0] getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set input A
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master), neither a buffer nor a clock gate"
    }
    set port [clock_port [[$inst findITerm $input] getNet]]
  }
  set clock_port_of($net) $port
  return $port
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS BY CLOCK DOMAIN
set domain_of [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_domains $port]} {
    error "[$inst getName] is clocked from $port, which has no chains in scan_domains"
  }
  dict set domain_of $inst $port
  dict lappend members $port $inst
}
set chain_total 0
dict for {port count} $scan_domains {
  incr chain_total $count
  if {![dict exists $members $port]} {
    error "no scan flop is clocked from $port"
  }
  puts "domain $port: [llength [dict get $members $port]] scan flops in $count chains"
}
if {$chain_total != $scan_chains} {
  error "scan_domains gives $chain_total chains, scan_chains $scan_chains"
}

# SYNCHRONIZERS
# A first stage is stitched directly ahead of its own second stage, so that its output still feeds that
# flop alone. The second stage is the one scan flop whose D input the first stage reaches through the
# reset gate between them.
set second_stage_of [dict create]
foreach inst [dict keys $domain_of] {
  if {![string match $sync_first_stage [$inst getName]]} continue
  set reached {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $domain_of $load]} {
          if {$pin eq "D"} {
            lappend reached $load
          }
        } elseif {![[$load getMaster] isBlock]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  set reached [lsort -unique $reached]
  if {[llength $reached] != 1} {
    error "synchronizer [$inst getName] reaches [llength $reached] flops, not its one second stage"
  }
  set second [lindex $reached 0]
  if {[dict get $domain_of $second] ne [dict get $domain_of $inst]} {
    error "synchronizer [$inst getName] and [$second getName] are in different clock domains"
  }
  dict set second_stage_of $inst $second
  puts "synchronizer [$inst getName] stitched ahead of [$second getName]"
}

# CHAIN ORDER
# Each domain's chains fan out from the centre of its scan pins. The flops are sorted by angle around
# that point and cut into sectors of equal count, one per chain, from west to east. A chain runs out
# along the western half of its sector and back along the eastern half, and each half is taken in
# radial bands of scan_band um, alternately across, so that consecutive flops are neighbours.
set band [expr {$scan_band * $dbu}]
set chains {}
set chain 0
dict for {port count} $scan_domains {
  set pins {}
  for {set k $chain} {$k < $chain + $count} {incr k} {
    lappend pins [pin_centre "$scan_in_port\[$k\]"] [pin_centre "$scan_out_port\[$k\]"]
  }
  set origin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins])}]
  set origin_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins])}]

  # Units of one flop, or a synchronizer pair at its first stage's place
  set paired [dict values $second_stage_of]
  set units {}
  foreach inst [dict get $members $port] {
    if {$inst in $paired} continue
    set flops [list $inst]
    if {[dict exists $second_stage_of $inst]} {
      lappend flops [dict get $second_stage_of $inst]
    }
    lassign [centre $inst] x y
    set angle [expr {atan2($y - $origin_y, $x - $origin_x)}]
    set radius [expr {hypot($x - $origin_x, $y - $origin_y)}]
    lappend units [list $angle $radius $flops]
  }
  set units [lsort -real -decreasing -index 0 $units]

  # Sector lengths differ by one at most. A pair that would overrun a sector waits for the next one.
  set total [llength [dict get $members $port]]
  for {set k 0} {$k < $count} {incr k} {
    set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    set sector {}
    set filled 0
    while {$filled < $length} {
      set index 0
      while {$index < [llength $units] && $filled + [llength [lindex $units $index 2]] > $length} {
        incr index
      }
      if {$index == [llength $units]} {
        error "chain $chain cannot be filled to $length flops"
      }
      lappend sector [lindex $units $index]
      incr filled [llength [lindex $units $index 2]]
      set units [lreplace $units $index $index]
    }

    set half [expr {([llength $sector] + 1) / 2}]
    set order {}
    foreach leg [list [lrange $sector 0 $half-1] [lrange $sector $half end]] direction {increasing decreasing} {
      set keyed {}
      foreach unit $leg {
        lassign $unit angle radius
        set ring [expr {int($radius / $band)}]
        lappend keyed [list $ring [expr {$ring % 2 ? -$angle : $angle}] $unit]
      }
      foreach item [lsort -$direction -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order {*}[lindex $item 2 2]
      }
    }

    # Flops behind one clock gate are taken together, where the chain meets the first of them. The
    # branches of the tree reach their flops up to 60 ps apart at ff, and a hop between two branches
    # then needs hold buffers, while a hop inside one branch needs none.
    set branch_rank {}
    set keyed {}
    foreach inst $order {
      set branch [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $branch_rank $branch]} {
        dict set branch_rank $branch [dict size $branch_rank]
      }
      lappend keyed [list [dict get $branch_rank $branch] $inst]
    }
    set order [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    lappend chains [list $chain $port $order]
    incr chain
  }
}

# A synchronizer's first stage must still stand directly ahead of its second stage
foreach item $chains {
  set order [lindex $item 2]
  dict for {first second} $second_stage_of {
    set at [lsearch -exact $order $first]
    if {$at >= 0 && [lindex $order [expr {$at + 1}]] ne $second} {
      error "synchronizer [$first getName] is not followed by [$second getName] in chain [lindex $item 0]"
    }
  }
}

# TIED SCAN OUTPUTS
# The RTL drives scan_out low, which synthesis left as one tie cell behind a buffer per port
set removed 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set bterm [$block findBTerm "$scan_out_port\[$k\]"]
  set net [$bterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      set input NULL
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
    } else {
      error "$scan_out_port\[$k\] is driven by [$inst getName] ($master), not by a tie"
    }
    if {[llength [$net getITerms]] > 1} break
    odb::dbInst_destroy $inst
    incr removed
    if {[llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set net $input
  }
}
puts "removed $removed tie cells and buffers from $scan_out_port"

# STITCHING
foreach item $chains {
  lassign $item k port order
  set bterm [$block findBTerm "$scan_in_port\[$k\]"]
  set previous [$bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$k\]"]
    $bterm connect $previous
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set bterm [$block findBTerm "$scan_out_port\[$k\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  $bterm connect $previous
}

set loops 0
foreach inst [dict keys $domain_of] {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr loops
  }
}
if {$loops} {
  error "$loops scan flops are left out of the chains"
}

# REPORT
estimate_parasitics -placement
report_stage 3_2_scan_stitch
check_constraints
set report [open $reports/3_2_scan_stitch.txt a]
puts $report [format "%-5s %-6s %6s %9s  %s" chain domain length wire_um "first / last flop"]
foreach item $chains {
  lassign $item k port order
  set points [list [pin_centre "$scan_in_port\[$k\]"]]
  foreach inst $order {
    lappend points [centre $inst]
  }
  lappend points [pin_centre "$scan_out_port\[$k\]"]
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  puts $report [format "%-5d %-6s %6d %9.1f  %s / %s" $k $port [llength $order] [expr {double($wire) / $dbu}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts [exec tail -n [expr {[llength $chains] + 1}] $reports/3_2_scan_stitch.txt]

write_def $build/3_2_scan_stitch.def
write_verilog $build/3_2_scan_stitch.v
save_checkpoint 3_2_scan_stitch
