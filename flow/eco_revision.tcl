source flow/common.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/route.tcl
source flow/scan_chains.tcl

# ECO SETTINGS
# ECO_BASE names the frozen build folder and ECO_REFERENCE the synthesized netlist of the patched RTL.
# ECO_THREADS may lower the thread count of a development run below the flow's own, and ECO_ROUTE
# (local or full) chooses between routing the changed nets among the kept wires and routing every
# signal net again.
set eco_base $::env(ECO_BASE)
set eco_reference $::env(ECO_REFERENCE)
if {[info exists ::env(ECO_THREADS)]} {
  set threads $::env(ECO_THREADS)
  set_thread_count $threads
}
set eco_vt L
set eco_gates {issue_next NOR2x1 epoch_match0 XNOR2x1 epoch_match1 XNOR2x1 forward_issue NOR2x1}
foreach bit {0 1 2 3 4 5} {
  lappend eco_gates head_word_match$bit XOR2x1
}
lappend eco_gates head_epoch_match0 XOR2x1 head_epoch_match1 XOR2x1 head_match_low AND5x1 head_match_high AND5x1 \
  flag_value AO331x2
set eco_repair_rounds 1
set eco_access_retries 4
set eco_route_rounds 3
set eco_round_passes 6
# Full until a local route has converged on this layout (runs/route_reload.rst)
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
set eco_script [info script]

# DATABASE NAMES
proc placement_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# The database escapes the brackets of flattened names, and synthesis appends the register's kind
# after a dollar sign. Both are stripped to give the RTL's name.
proc rtl_name {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} name
  return $name
}
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc register {name} {
  if {![dict exists $::register_of $name]} {
    error "no register $name in the frozen database"
  }
  dict get $::register_of $name
}
proc net_of {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "no net $name in the frozen database"
  }
  return $net
}

# NETS AND CONES
# Register and macro pins reached from a net through combinational cells
proc fanout_registers {net} {
  set reached {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        lappend reached [list $inst [[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $reached
}


proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# PLACEMENT IN THE FILL
# A new cell takes the nearest run of abutting filler cells that is wide enough, and only those
# fillers are removed, so every unchanged cell keeps its place and the rest of the fill stands.
proc fill_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict map {y fillers} $rows {lsort -integer -index 0 $fillers}
}

proc place_in_fill {inst x y} {
  global fill row_orient
  set width [[$inst getMaster] getWidth]
  set half_height [expr {[[$inst getMaster] getHeight] / 2}]
  set rows [lsort -integer -index 0 [lmap row [dict keys $fill] {list [expr {abs($row + $half_height - $y)}] $row}]]
  set best {}
  foreach item $rows {
    lassign $item dy row
    if {[llength $best] && $dy >= [lindex $best 0]} break
    set fillers [dict get $fill $row]
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $fillers $first 0]
      set end [lindex $fillers $first 1]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $fillers $last+1 0] == $end} {
        incr last
        set end [lindex $fillers $last 1]
      }
      if {$end - $start < $width} continue
      set cost [expr {$dy + abs($start + $width / 2 - $x)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row $start $first $last]
      }
    }
  }
  if {![llength $best]} {
    error "no run of fill wide enough for [$inst getName]"
  }
  lassign $best cost row start first last
  set removed {}
  foreach filler [lrange [dict get $fill $row] $first $last] {
    lappend removed [[lindex $filler 2] getName]
    odb::dbInst_destroy [lindex $filler 2]
  }
  dict set fill $row [lreplace [dict get $fill $row] $first $last]
  $inst setOrient [dict get $row_orient $row]
  $inst setLocation $start $row
  $inst setPlacementStatus PLACED
  return $removed
}

# Mean of the centres of the placed cells on each signal net of a cell, one point per net
proc anchor {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      lassign [centre $cell] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      lappend points [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
  set count [expr {[llength $points] / 2}]
  if {$count == 0} {
    error "[$inst getName] has no placed neighbour"
  }
  set x 0
  set y 0
  foreach {px py} $points {
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Cells that legalization may move stay PLACED, every other one is LOCKED around it
proc legalize {movable} {
  set free {}
  foreach inst $movable {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# SCAN CHAINS
# The clock-gate leaf of a flop: the first clock gate on the way back from its clock pin to the port,
# or the ungated tree of that port
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return "ungated [[lindex $bterms 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
    if {[$gate findITerm A] eq "NULL"} {
      error "clock net [$net getName] is driven by [$gate getName], neither a buffer nor a clock gate"
    }
    set net [[$gate findITerm A] getNet]
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ROUTING
# Local: the nets on the pins of the new and changed cells lose their wires, the
# incremental global route that the edits opened gives them guides, and the detailed router routes
# them among the kept wires of every other net (flow/route.tcl). Full: every signal net is routed
# again in place, as release 1.0 did.
proc route_changes {stage cells} {
  global reports eco_route eco_access_retries eco_route_rounds eco_round_passes
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  if {$eco_route eq "local"} {
    set cleared [route_nets_destroy [dict keys $nets]]
    puts "$stage: wires of $cleared nets on the pins of [llength $cells] new or changed cells removed"
  }
  set congestion_report $reports/$stage.congestion
  tee -file $congestion_report.txt [list global_route -end_incremental -congestion_report_file $congestion_report.rpt \
    -allow_congestion -verbose]
  check_routing_overflow $congestion_report.txt
  if {$eco_route eq "local"} {
    set aside [route_ndr_set_aside]
    route_detailed $stage [list "nets_destroyed $cleared" "rules_set_aside $aside"] \
      $eco_access_retries {} $eco_route_rounds $eco_round_passes
    route_ndr_restore
    return $cleared
  } elseif {$eco_route eq "full"} {
    return [route_in_place $stage]
  }
  error "eco_route is local or full, not $eco_route"
}

# TIMING
# Hold counts as missed below the routed database's hold margin, as in the base revision's ECO stage
proc timing_misses {} {
  set misses {}
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach {kind path floor} [list setup max 0 hold min $::eco_hold_margin] {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $path]]
      if {$slack < $floor} {
        lappend misses "${kind}_$corner $slack ps"
      }
    }
  }
  # Neither Liberty nor the SDC limits fanout, and the fanout count crashes without a limit
  foreach kind {slew capacitance} {
    set count [sta::max_${kind}_violation_count]
    if {$count > 0} {
      lappend misses "max_$kind $count"
    }
  }
  return $misses
}

# PARASITICS APART
# Extraction re-encodes the wires of the session's database and drops the router's patches, so a
# routed round is extracted by a second session of this script
proc extract_apart {odb spef} {
  global build eco_script
  set ::env(ECO_EXTRACT) [list $odb $spef]
  exec [info nameofexecutable] -no_init -no_splash -exit $eco_script >& $build/logs/eco_revision.extract.log
  unset ::env(ECO_EXTRACT)
}

# SECOND SESSIONS
if {[info exists ::env(ECO_EXTRACT)]} {
  lassign $::env(ECO_EXTRACT) odb spef
  read_db $odb
  extract_routed_parasitics $spef
  exit
}

file mkdir $build/logs
set started [clock seconds]
set runtimes {}
proc step_done {step} {
  global started runtimes
  lappend runtimes $step [expr {[clock seconds] - $started}]
  puts "eco: $step done at [expr {[clock seconds] - $started}] s"
}

# FROZEN DATABASE
load_checkpoint $eco_base/final.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]
set db [ord::get_db]

set frozen [placement_snapshot]
step_done load

# REGISTERS BY RTL NAME
set register_of {}
foreach inst [$block getInsts] {
  if {[string first \$ [$inst getName]] >= 0 && [$inst findITerm CLK] ne "NULL"} {
    dict set register_of [rtl_name [$inst getName]] $inst
  }
}

# NEW REGISTERS
# Named registers of the reference netlist that the frozen database lacks, one read_issue in each
# bank. Registers that synthesis numbers have other numbers in every run and are left aside.
set file [open $eco_reference]
set reference [read $file]
close $file
set new_registers {}
foreach {- name} [regexp -all -inline -line {^\s*DFF\w+\s+\\?(\S+\$\S*)\s*\(} $reference] {
  if {![dict exists $register_of [rtl_name $name]]} {
    dict set new_registers [rtl_name $name] $name
  }
}
set banks {}
foreach name [dict keys $register_of] {
  if {[regexp {^(.+)\.u_bank\.read_forward$} $name -> bank]} {
    lappend banks $bank
  }
}
set banks [lsort -dictionary $banks]
set expected [lsort [lmap bank $banks {string cat $bank .u_bank.read_issue}]]
if {[llength $banks] == 0 || [lsort [dict keys $new_registers]] ne $expected} {
  error "the reference adds [lsort [dict keys $new_registers]], not one read_issue in each of [llength $banks] banks"
}
puts "eco: [llength $banks] banks, new registers [dict values $new_registers]"

# LOGIC
# Every register keeps only QN, so the flag's load value is built inverted:
#   !flag_value = !result_zero | (read_forward & read_issue & read_epoch == result_epoch)
#                 | (!read_valid & head_valid & head_op == 0 & head_word == result_word & head_epoch == result_epoch)
# from the QN nets, and read_issue is stored true, as in the reference, with D = NOR(head_op). An XOR of
# a head bit with the QN of its result register is high when the two are equal.
global_route -start_incremental
set eco_cells {}
set flop_of {}
foreach bank $banks {
  set prefix $bank.u_bank
  set forward [register $prefix.read_forward]
  set zero [register $prefix.result_zero]
  set qn {}
  foreach name {read_valid read_forward read_epoch[0] read_epoch[1] result_epoch[0] result_epoch[1] result_zero \
    result_word[0] result_word[1] result_word[2] result_word[3] result_word[4] result_word[5]} {
    dict set qn $name [[[register $prefix.$name] findITerm QN] getNet]
  }

  set flop_name [dict get $new_registers $prefix.read_issue]
  set flop [odb::dbInst_create $block [$forward getMaster] [db_name $flop_name]]
  dict set flop_of $bank $flop
  lappend eco_cells $flop
  set gate {}
  set out {}
  dict for {role cell} $eco_gates {
    set master [$db findMaster ${cell}_ASAP7_75t_$eco_vt]
    if {$master eq "NULL"} {
      error "no cell ${cell}_ASAP7_75t_$eco_vt"
    }
    set inst [odb::dbInst_create $block $master [db_name $prefix.eco_$role]]
    dict set gate $role $inst
    lappend eco_cells $inst
  }
  # Each output net carries the name of its value, which must differ from its gate's, since a netlist
  # keeps instances and nets in one name space. The flag value comes out inverted.
  set issue_n [new_net $prefix.read_issue_n]
  foreach role [dict keys $eco_gates] {
    dict set out $role [new_net $prefix.[expr {$role eq "flag_value" ? "flag_value_n" : $role}]]
    connect [dict get $gate $role] Y [dict get $out $role]
  }

  # The flop takes the clock leaf of read_forward, so the tree gains a sink and no buffer
  connect $flop CLK [[$forward findITerm CLK] getNet]
  connect $flop D [dict get $out issue_next]
  connect $flop QN $issue_n
  connect [dict get $gate issue_next] A [net_of $bank.head_op\[0\]]
  connect [dict get $gate issue_next] B [net_of $bank.head_op\[1\]]
  connect [dict get $gate epoch_match0] A [dict get $qn read_epoch\[0\]]
  connect [dict get $gate epoch_match0] B [dict get $qn result_epoch\[0\]]
  connect [dict get $gate epoch_match1] A [dict get $qn read_epoch\[1\]]
  connect [dict get $gate epoch_match1] B [dict get $qn result_epoch\[1\]]
  connect [dict get $gate forward_issue] A [dict get $qn read_forward]
  connect [dict get $gate forward_issue] B $issue_n
  foreach bit {0 1 2 3 4 5} {
    connect [dict get $gate head_word_match$bit] A [net_of $bank.head_word\[$bit\]]
    connect [dict get $gate head_word_match$bit] B [dict get $qn result_word\[$bit\]]
  }
  foreach bit {0 1} {
    connect [dict get $gate head_epoch_match$bit] A [net_of $bank.head_epoch\[$bit\]]
    connect [dict get $gate head_epoch_match$bit] B [dict get $qn result_epoch\[$bit\]]
  }
  foreach pin {A B C D E} role {head_word_match0 head_word_match1 head_word_match2 head_word_match3 head_word_match4} {
    connect [dict get $gate head_match_low] $pin [dict get $out $role]
  }
  connect [dict get $gate head_match_high] A [dict get $out head_word_match5]
  connect [dict get $gate head_match_high] B [dict get $out head_epoch_match0]
  connect [dict get $gate head_match_high] C [dict get $out head_epoch_match1]
  connect [dict get $gate head_match_high] D [net_of $bank.head_valid]
  connect [dict get $gate head_match_high] E [dict get $qn read_valid]
  connect [dict get $gate flag_value] A1 [dict get $out epoch_match0]
  connect [dict get $gate flag_value] A2 [dict get $out epoch_match1]
  connect [dict get $gate flag_value] A3 [dict get $out forward_issue]
  connect [dict get $gate flag_value] B1 [dict get $out head_match_low]
  connect [dict get $gate flag_value] B2 [dict get $out head_match_high]
  connect [dict get $gate flag_value] B3 [dict get $out issue_next]

  # Functional loads of result_zero move behind the new gate. Its scan path, an SI pin directly or
  # through hold buffers, stays on the flop.
  set zero_n [dict get $qn result_zero]
  set moved 0
  foreach iterm [$zero_n getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {[is_buffer $inst]} {
      set ends [fanout_registers [[$inst findITerm Y] getNet]]
      if {[llength $ends] && [llength [lsearch -all -inline -not -index 1 $ends SI]] == 0} continue
    }
    $iterm disconnect
    $iterm connect [dict get $out flag_value]
    incr moved
  }
  connect [dict get $gate flag_value] C $zero_n
  if {$moved == 0} {
    error "result_zero of $bank has no functional load"
  }

  # The new load value must reach the data input of every drained flag of the bank, and nothing else
  set flags {}
  dict for {name inst} $register_of {
    if {[string match "[db_name $prefix].g_flag_group\\\[*\\\].value\\\[*\\\]" $name]} {
      dict set flags [$inst getName] 1
    }
  }
  set reached {}
  foreach end [fanout_registers [dict get $out flag_value]] {
    lassign $end inst pin
    if {$pin ne "D" || ![dict exists $flags [$inst getName]]} {
      error "the flag value of $bank reaches [$inst getName]/$pin, which is no drained flag's data input"
    }
    dict set reached [$inst getName] 1
  }
  if {[dict size $flags] == 0 || [dict size $reached] != [dict size $flags]} {
    error "the flag value of $bank reaches [dict size $reached] of [dict size $flags] drained flags"
  }
  puts "eco: $bank, $moved loads of result_zero moved, [dict size $reached] drained flags reached"
}
step_done logic

# PLACEMENT
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill [fill_rows]
set fill_removed {}
foreach bank $banks {
  set flop [dict get $flop_of $bank]
  lappend fill_removed {*}[place_in_fill $flop {*}[centre [register $bank.u_bank.read_forward]]]
}
foreach inst $eco_cells {
  if {[$inst isPlaced]} continue
  lappend fill_removed {*}[place_in_fill $inst {*}[anchor $inst]]
}
set placed [dict create]
foreach inst $eco_cells {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
legalize $eco_cells
foreach inst $eco_cells {
  if {[dict get $placed [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    puts "eco: legalization moved [$inst getName] from [dict get $placed [$inst getName]]"
  }
}
puts "eco: [llength $eco_cells] cells placed in the fill, [llength $fill_removed] fillers removed"
step_done placement

# SCAN CHAINS
# Each new flop goes between two flops of one chain that share its clock-gate leaf, so that neither
# scan hop crosses between the ungated tree and a gated branch or between two branches. Among those
# places it takes the one where it adds the least wire, and no chain takes two, so the chains stay
# within one flop of each other. A synchronizer's first stage keeps its second stage as its successor.
set chains [trace_chains]
set lengths_before [lmap chain $chains {llength [lindex $chain 2]}]
set leaf_of {}
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    dict set leaf_of $inst [clock_leaf $inst]
  }
}
set options {}
foreach bank $banks {
  set flop [dict get $flop_of $bank]
  set port [clock_port [[$flop findITerm CLK] getNet]]
  set leaf [clock_leaf $flop]
  set here [centre $flop]
  foreach chain $chains {
    lassign $chain k domain flops
    if {$domain ne $port} continue
    set best {}
    for {set i 1} {$i < [llength $flops]} {incr i} {
      set previous [lindex $flops $i-1]
      if {[string match $sync_first_stage [$previous getName]]} continue
      if {[dict get $leaf_of $previous] ne $leaf || [dict get $leaf_of [lindex $flops $i]] ne $leaf} continue
      set a [centre $previous]
      set b [centre [lindex $flops $i]]
      set cost [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $i]
      }
    }
    if {[llength $best]} {
      lappend options [list [lindex $best 0] $bank $k [lindex $best 1]]
    }
  }
}
set splices {}
set used {}
foreach option [lsort -integer -index 0 $options] {
  lassign $option cost bank k position
  if {[dict exists $splices $bank] || [dict exists $used $k]} continue
  dict set splices $bank [list $k $position $cost]
  dict set used $k 1
}
if {[dict size $splices] != [llength $banks]} {
  error "only [dict size $splices] of [llength $banks] new flops found a place on their clock-gate leaf in a chain of their own"
}
set scan_notes {}
dict for {bank splice} $splices {
  lassign $splice k position cost
  set flop [dict get $flop_of $bank]
  set flops [lindex $chains $k 2]
  set next [lindex $flops $position]
  set scan_input [$next findITerm SI]
  set feed [$scan_input getNet]
  $scan_input disconnect
  connect $flop SI $feed
  $scan_input connect [[$flop findITerm QN] getNet]
  connect $flop SE [[$next findITerm SE] getNet]
  lappend scan_notes [format "%s into chain %d between %s and %s on %s, %.1f um more wire" [$flop getName] $k \
    [[lindex $flops $position-1] getName] [$next getName] [clock_leaf $flop] \
    [expr {double($cost) / [$block getDbUnitsPerMicron]}]]
}
puts [join $scan_notes \n]
set chains [trace_chains]
foreach chain $chains length $lengths_before {
  if {[llength [lindex $chain 2]] - $length ni {0 1}} {
    error "chain [lindex $chain 0] went from $length to [llength [lindex $chain 2]] flops"
  }
}
step_done scan

# ROUTE
set rerouted [list eco_revision.route [route_changes eco_revision.route $eco_cells]]
step_done route

# TIMING AND REPAIR
# Each routed round is extracted and timed at both corners. Setup, hold or electrical misses are
# repaired on the routed parasitics, and the changed cells are placed and routed as above.
set repairs {}
for {set round 1} 1 {incr round} {
  write_db $build/eco_revision.round$round.odb
  extract_apart $build/eco_revision.round$round.odb $build/eco_revision.round$round.spef
  read_routed_parasitics $build/eco_revision.round$round.spef
  report_stage eco_revision.round$round
  report_hold eco_revision.round$round
  set misses [timing_misses]
  step_done "timing round $round"
  puts "eco: round $round misses: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
  if {![llength $misses] || $round > $eco_repair_rounds} break

  # Moves that rewire a frozen cell's pins without a new or resized cell (pin swaps, clones, buffer
  # removal) are left out, so that every net they touch stays on a changed cell
  set before [placement_snapshot]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_percent -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin
  set after [placement_snapshot]
  set changed {}
  set counts {added 0 resized 0 removed 0}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      lappend changed [$block findInst $name]
    } elseif {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
      dict incr counts resized
      lappend changed [$block findInst $name]
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
    }
  }
  lappend repairs $round $counts
  puts "eco: repair round $round $counts"

  # Repair cells go into the fill beside the place the resizer gave them. A resized cell keeps its
  # place and only takes the fillers that its new width covers.
  set fill [fill_rows]
  foreach inst $changed {
    if {[dict exists $before [$inst getName]]} {
      set box [$inst getBBox]
      set row [$box yMin]
      set kept {}
      foreach filler [expr {[dict exists $fill $row] ? [dict get $fill $row] : {}}] {
        if {[lindex $filler 0] < [$box xMax] && [lindex $filler 1] > [$box xMin]} {
          lappend fill_removed [[lindex $filler 2] getName]
          odb::dbInst_destroy [lindex $filler 2]
        } else {
          lappend kept $filler
        }
      }
      dict set fill $row $kept
    } else {
      lappend fill_removed {*}[place_in_fill $inst {*}[centre $inst]]
    }
  }
  legalize $changed
  lappend rerouted eco_revision.repair$round [route_changes eco_revision.repair$round $changed]
  step_done "repair round $round"
}

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# VIEWS
write_db $build/eco_revision.unchecked.odb
write_def $build/final.def
write_verilog $build/final.v

# GDS
# As the finish stage streams it, with the technology file generated beside the DEF
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$bank_macro.lef $platform_dir/lef/$group_macro.lef
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $build/final.lyt --lef-files {*}$lef_files --reference-dir $build
set gds_files [lmap vt $vt_flavours {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
file delete -force $build/final.gds
set status [catch {exec env GDS_ALLOW_EMPTY=$gds_allow_empty klayout -zz -rd design_name=$design \
  -rd in_def=$build/final.def -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$build/final.gds \
  -rd tech_file=$build/final.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py 2>@1} stream_log]
set file [open $reports/eco_revision.stream.txt w]
puts $file $stream_log
close $file
if {$status || [regexp {\[ERROR\]} $stream_log] || ![file exists $build/final.gds]} {
  error "GDS streaming failed, see $reports/eco_revision.stream.txt"
}

# PICTURE
# The layout with the new cells outlined, over the whole die and close up on the first bank's cells
set dbu [$block getDbUnitsPerMicron]
set file [open $reports/eco_revision.cells.txt w]
foreach inst $eco_cells {
  set box [$inst getBBox]
  puts $file [join [list [$inst getName] {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {format %.3f [expr {double($v) / $dbu}]}]]]
}
close $file
exec $::env(PYTHON_EXE) scripts/eco_picture.py $build/final.gds $reports/eco_revision.cells.txt \
  [string map {\\ {}} [lindex $banks 0]] $reports/eco_revision.png $reports/eco_revision.bank0.png
step_done views

# FINAL TIMING
# Taken last in this session, since extraction drops the router's patches
annotate_routed_parasitics $build/final.spef
report_stage eco_revision
report_hold eco_revision
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $reports/eco_revision.paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco_revision.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_revision.electrical.txt
set misses [timing_misses]
step_done "final timing"

# SCAN CHAIN REPORT
# In the table format of the stitching stage, which the shift simulation reads
set dbu [$block getDbUnitsPerMicron]
proc pin_centre {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set report [open $reports/eco_revision.scan.txt w]
puts $report [format "%-5s %-6s %6s %9s  %s" chain domain length wire_um "first / last flop"]
foreach chain [trace_chains] {
  lassign $chain k port flops
  set points [list [pin_centre "$scan_in_port\[$k\]"]]
  foreach inst $flops {
    lappend points [centre $inst]
  }
  lappend points [pin_centre "$scan_out_port\[$k\]"]
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr wire [distance $from $to]
  }
  puts $report [format "%-5d %-6s %6d %9.1f  %s / %s" $k $port [llength $flops] [expr {double($wire) / $dbu}] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# CHANGES
# Against the frozen database. Fillers that come back under their old name at their old place
# are unchanged.
set final [placement_snapshot]
set eco_names [lmap inst $eco_cells {$inst getName}]
set changes {}
foreach kind {eco repair fill_added resized moved fill_removed removed} {
  dict set changes $kind {}
}
dict for {name state} $final {
  set filler [string match FILLER* [lindex $state 0]]
  if {![dict exists $frozen $name]} {
    dict lappend changes [expr {$name in $eco_names ? "eco" : ($filler ? "fill_added" : "repair")}] $name
  } elseif {[lindex $state 0] ne [lindex [dict get $frozen $name] 0]} {
    dict lappend changes resized $name
  } elseif {$state ne [dict get $frozen $name]} {
    dict lappend changes moved $name
  }
}
dict for {name state} $frozen {
  if {![dict exists $final $name]} {
    dict lappend changes [expr {[string match FILLER* [lindex $state 0]] ? "fill_removed" : "removed"}] $name
  }
}
set file [open $reports/eco_revision.changes.txt w]
dict for {kind names} $changes {
  puts $file "$kind [llength $names]"
  foreach name $names {
    set state [expr {[dict exists $final $name] ? [dict get $final $name] : [dict get $frozen $name]}]
    puts $file "  $name $state"
  }
}
close $file

# NETS CHANGED
# Every net whose wires differ from the frozen layout's, in classes: new nets, nets whose pins the
# edits changed, and neighbours that the router moved
set route_classes [exec $::env(PYTHON_EXE) scripts/eco_route_diff.py $eco_base/final.def $build/final.def \
  --list $reports/eco_revision.nets_changed.txt]

# SUMMARY
set file [open $reports/eco_revision.summary.txt w]
puts $file "frozen database $eco_base/final.odb"
puts $file "before"
foreach line [split [string trim [exec cat $eco_base/reports/6_1_finish.txt]] \n] {
  puts $file "  $line"
}
puts $file "reference netlist $eco_reference"
dict for {kind names} $changes {
  puts $file "cells_$kind [llength $names]"
}
foreach {stage count} $rerouted {
  puts $file "nets_destroyed $stage $count"
}
puts $file "nets against the frozen layout (scripts/eco_route_diff.py)"
foreach line [split [string trim $route_classes] \n] {
  puts $file "  $line"
}
foreach {stage count} $rerouted {
  foreach line [split [string trim [exec cat $reports/$stage.route_summary.txt]] \n] {
    puts $file "$stage $line"
  }
}
puts $file "repair_rounds [expr {[llength $repairs] / 2}]"
foreach {round counts} $repairs {
  puts $file "  round $round $counts"
}
puts $file "scan"
foreach note $scan_notes {
  puts $file "  $note"
}
puts $file "misses [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
puts $file "runtime_s"
foreach {step seconds} $runtimes {
  puts $file "  $step $seconds"
}
close $file
puts [exec cat $reports/eco_revision.summary.txt]

# CHECKS
if {[llength $misses]} {
  error "timing misses after the ECO: [join $misses {, }]"
}
if {[llength [dict get $changes removed]] || [llength [dict get $changes moved]]} {
  error "the ECO moved or removed cells of the frozen database, see $reports/eco_revision.changes.txt"
}
check_macros
check_vt_share
file rename -force $build/eco_revision.unchecked.odb $build/final.odb
