source flow/common.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/route.tcl
source flow/scan_chains.tcl

# ECO SETTINGS
# ECO_BASE names the frozen build folder and ECO_REFERENCE the synthesized netlist of the patched RTL.
# ECO_THREADS may lower the thread count of a development run below the flow's own, and ECO_ROUTE
# (local or full) chooses between routing the changed nets among the kept wires and routing every
# signal net again. ECO_STOP=scan ends a development run after the scan splice with a timing report
# on placement parasitics, and writes no database.
set eco_base $::env(ECO_BASE)
set eco_reference $::env(ECO_REFERENCE)
if {[info exists ::env(ECO_THREADS)]} {
  set threads $::env(ECO_THREADS)
  set_thread_count $threads
}
# Gates by role: the update entering an empty queue, selected from the queue's two write ports by
# the tail's low bit and compared with the read stage, and the queue head's op, into the register;
# then the read stage's epoch compare and the flag's load value. The register's gates sit at the
# queue's write ports, and those that the entering update passes through are SLVT, since it
# arrives late in the cycle.
set eco_gates {}
foreach bit {0 1 2 3 4 5} {
  lappend eco_gates enter_word$bit {AO22x2 SL} enter_word_match$bit {XOR2x2 SL}
}
foreach bit {0 1} {
  lappend eco_gates enter_epoch$bit {AO22x2 SL} enter_epoch_match$bit {XOR2x2 SL} enter_op_zero$bit {AOI22xp5 SL}
}
lappend eco_gates enter_match_low {AND5x2 SL} enter_match_high {AND5x2 SL} head_issue {NOR3x1 L} \
  no_issue_next {AOI31xp67 SL}
set eco_register_gates [dict keys $eco_gates]
# The read stage's word and epoch cross to the queue's write ports through buffers beside their
# registers, so that the registers' own loads in the bank keep their slew
set eco_copies {}
foreach bit {0 1 2 3 4 5} {
  lappend eco_gates read_word_copy$bit {BUFx2 L}
  dict set eco_copies read_word_copy$bit read_word\[$bit\]
}
foreach bit {0 1} {
  lappend eco_gates read_epoch_copy$bit {BUFx2 L}
  dict set eco_copies read_epoch_copy$bit read_epoch\[$bit\]
}
foreach bit {0 1} {
  lappend eco_gates epoch_differs$bit {XOR2x1 L}
}
lappend eco_gates forward_match {NOR3xp33 L} issue_ahead {AO22x1 L} flag_value {AO21x1 L}
set eco_repair_rounds 2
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

# CLOCK ARRIVALS
# At the registers of the banks, from the frozen database's own parasitics, to choose the new
# registers' clock leaves
read_routed_parasitics $eco_base/final.spef
set clock_arrival {}
dict for {name inst} $register_of {
  if {[string match g_bank* $name]} {
    dict set clock_arrival $name [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  }
}

# NEW REGISTERS
# Named registers of the reference netlist that the frozen database lacks, one no_issue_next in each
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
set expected [lsort [lmap bank $banks {string cat $bank .u_bank.no_issue_next}]]
if {[llength $banks] == 0 || [lsort [dict keys $new_registers]] ne $expected} {
  error "the reference adds [lsort [dict keys $new_registers]], not one no_issue_next in each of [llength $banks] banks"
}
puts "eco: [llength $banks] banks, new registers [dict values $new_registers]"

# The other polarity of a net: the input of the inverter that drives it, or the output of an
# inverter that it drives, else the output of a new inverter named NAME
proc complement {net name} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match INV* [[$inst getMaster] getName]]} continue
    if {[$iterm isOutputSignal]} {
      return [[$inst findITerm A] getNet]
    }
    if {[$iterm isInputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster INVx1_ASAP7_75t_SL] [db_name $name]]
  set out [new_net ${name}_y]
  connect $inst A $net
  connect $inst Y $out
  lappend ::eco_cells $inst
  return $out
}

# LOGIC
# The register is built as in the reference:
#   no_issue_next <= head_valid ? head_op != 0
#                               : !(enter_op == 0 & enter_word == read_word & enter_epoch == read_epoch)
# The entering update is the queue's write port that the tail's low bit selects (the other port
# takes the second update of the edge), and all zero when none enters. Every register keeps only
# QN, so the flag's load value is built inverted from the QN nets:
#   !flag_value = !result_zero | (issue_next & (read_valid ? read_forward & read_epoch == result_epoch
#                                                           : head_valid))
# where issue_next is the register's QN. An XOR of a bit
# with the QN of a register is high when the two are equal, and an XOR of two QN when they differ.
proc pins {role args} {
  foreach {pin net} $args {
    connect [dict get $::gate $role] $pin $net
  }
}
global_route -start_incremental
set eco_cells {}
set flop_of {}
set gates_of {}
set ports_of {}
# Field bits of one write port, and the offset of the second port
set port_bits {word0 0 word1 1 word2 2 word3 3 word4 4 word5 5 epoch0 6 epoch1 7 op0 8 op1 9}
set port_width 26
foreach bank $banks {
  set prefix $bank.u_bank
  set forward [register $prefix.read_forward]
  set qn {}
  foreach name {read_valid read_forward read_epoch[0] read_epoch[1] result_epoch[0] result_epoch[1] result_zero \
    read_word[0] read_word[1] read_word[2] read_word[3] read_word[4] read_word[5]} {
    dict set qn $name [[[register $prefix.$name] findITerm QN] getNet]
  }
  set tail_n [[[register $bank.u_queue.tail\[0\]] findITerm QN] getNet]
  set tail [complement $tail_n $bank.u_queue.eco_tail0]
  set read_valid [complement [dict get $qn read_valid] $prefix.eco_read_valid]
  set head_valid [net_of $bank.head_valid]
  set head_valid_n [complement $head_valid $prefix.eco_head_valid_n]
  set port {}
  dict for {field bit} $port_bits {
    dict set port $field [list [net_of $bank.u_queue.port_data\[$bit\]] \
      [net_of $bank.u_queue.port_data\[[expr {$bit + $port_width}]\]]]
  }
  dict set ports_of $bank [concat {*}[dict values $port]]

  set flop_name [dict get $new_registers $prefix.no_issue_next]
  set flop [odb::dbInst_create $block [$forward getMaster] [db_name $flop_name]]
  dict set flop_of $bank $flop
  lappend eco_cells $flop
  set gate {}
  set out {}
  dict for {role spec} $eco_gates {
    lassign $spec cell vt
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "no cell ${cell}_ASAP7_75t_$vt"
    }
    set inst [odb::dbInst_create $block $master [db_name $prefix.eco_$role]]
    dict set gate $role $inst
    lappend eco_cells $inst
  }
  dict set gates_of $bank $gate
  # Each output net carries the name of its value, which must differ from its gate's, since a netlist
  # keeps instances and nets in one name space. The flag value comes out inverted.
  foreach role [dict keys $eco_gates] {
    dict set out $role [new_net $prefix.[expr {$role eq "flag_value" ? "flag_value_n" : $role}]]
    connect [dict get $gate $role] Y [dict get $out $role]
  }
  set issue_next [new_net $prefix.issue_next]
  connect $flop D [dict get $out no_issue_next]
  connect $flop QN $issue_next

  dict for {role name} $eco_copies {
    pins $role A [dict get $qn $name]
  }
  foreach bit {0 1 2 3 4 5} {
    lassign [dict get $port word$bit] even odd
    pins enter_word$bit A1 $even A2 $tail_n B1 $odd B2 $tail
    pins enter_word_match$bit A [dict get $out enter_word$bit] B [dict get $out read_word_copy$bit]
  }
  foreach bit {0 1} {
    lassign [dict get $port epoch$bit] even odd
    pins enter_epoch$bit A1 $even A2 $tail_n B1 $odd B2 $tail
    pins enter_epoch_match$bit A [dict get $out enter_epoch$bit] B [dict get $out read_epoch_copy$bit]
    lassign [dict get $port op$bit] even odd
    pins enter_op_zero$bit A1 $even A2 $tail_n B1 $odd B2 $tail
    pins epoch_differs$bit A [dict get $qn read_epoch\[$bit\]] B [dict get $qn result_epoch\[$bit\]]
  }
  pins enter_match_low A [dict get $out enter_word_match0] B [dict get $out enter_word_match1] \
    C [dict get $out enter_word_match2] D [dict get $out enter_word_match3] E [dict get $out enter_word_match4]
  pins enter_match_high A [dict get $out enter_word_match5] B [dict get $out enter_epoch_match0] \
    C [dict get $out enter_epoch_match1] D [dict get $out enter_op_zero0] E [dict get $out enter_op_zero1]
  pins head_issue A [net_of $bank.head_op\[0\]] B [net_of $bank.head_op\[1\]] C $head_valid_n
  pins no_issue_next A1 $head_valid_n A2 [dict get $out enter_match_low] A3 [dict get $out enter_match_high] \
    B [dict get $out head_issue]
  pins forward_match A [dict get $qn read_forward] B [dict get $out epoch_differs0] C [dict get $out epoch_differs1]
  pins issue_ahead A1 $read_valid A2 [dict get $out forward_match] B1 [dict get $qn read_valid] B2 $head_valid
  pins flag_value A1 $issue_next A2 [dict get $out issue_ahead]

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
  pins flag_value B $zero_n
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
# The register and its gates go to the queue's write ports, where the entering update is formed
# late in the cycle, so that only register outputs cross to the bank's read stage. The register
# takes the latest clock leaf of the ungated tree among its bank's registers within leaf_reach, for
# the setup of the entering update's compare. The other gates go beside their own nets.
proc driver_centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    lassign [centre [$driver getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill [fill_rows]
set fill_removed {}
set leaf_notes {}
set core_clock [lindex $scan_domains 0]
set leaf_reach 20
foreach bank $banks {
  lassign [driver_centre [dict get $ports_of $bank]] x y
  set flop [dict get $flop_of $bank]
  lappend fill_removed {*}[place_in_fill $flop $x $y]
  set here [centre $flop]
  set candidates {}
  dict for {name inst} $register_of {
    if {[string first "$bank." $name] == 0} {
      lappend candidates [list [distance $here [centre $inst]] $inst]
    }
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate gap inst
    if {$gap > $leaf_reach * [$block getDbUnitsPerMicron] && [llength $best]} break
    if {[clock_leaf $inst] ne "ungated $core_clock"} continue
    set arrival [dict get $clock_arrival [rtl_name [$inst getName]]]
    if {![llength $best] || $arrival > [lindex $best 0]} {
      set best [list $arrival $inst]
    }
  }
  if {![llength $best]} {
    error "no register of $bank on the ungated tree of $core_clock"
  }
  set source [lindex $best 1]
  connect $flop CLK [[$source findITerm CLK] getNet]
  lappend leaf_notes [format "%s on the clock leaf of %s, %.1f um away, clock arrival %.1f ps" [$flop getName] \
    [$source getName] [expr {double([distance $here [centre $source]]) / [$block getDbUnitsPerMicron]}] \
    [lindex $best 0]]
  foreach role $eco_register_gates {
    lappend fill_removed {*}[place_in_fill [dict get $gates_of $bank $role] $x $y]
  }
  dict for {role name} $eco_copies {
    lappend fill_removed {*}[place_in_fill [dict get $gates_of $bank $role] {*}[centre [register $bank.u_bank.$name]]]
  }
}
puts [join $leaf_notes \n]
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

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "scan"} {
  estimate_parasitics -placement
  set new_ends {}
  dict for {bank flop} $flop_of {
    lappend new_ends [get_pins -of [get_cells [$flop getName]] -filter "direction==input"]
  }
  report_checks -to [concat {*}$new_ends] -path_delay max -group_path_count 8 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -fields {slew capacitance fanout} > $reports/eco_revision.scan_paths.txt
  report_checks -path_delay max -group_path_count 10 -fields {fanout} > $reports/eco_revision.scan_worst.txt
  puts "eco: stop after scan, misses on placement parasitics: [timing_misses]"
  exit
}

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
