source flow/common.tcl
load_checkpoint $build/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port in the netlist"
}

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en. Until the chains are
# stitched, each flop's SI is looped back from its own QN, which gives SI the load it will have in a chain.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> flop vt]} continue
  set scan_master [$db findMaster "[dict get $scan_flop_map $flop]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    error "$name drives nothing"
  }
  $inst rename "$name.replaced"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $inst
  incr swapped
}

# REPORT
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    dict lappend others $master [$inst getName]
  }
}
set report [open $reports/2_2_scan.txt w]
puts $report "scan_flops $swapped"
dict for {master names} $others {
  puts $report "kept $master [llength $names]"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report
puts [exec cat $reports/2_2_scan.txt]

save_checkpoint 2_2_scan
