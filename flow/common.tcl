source flow/config.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $threads

proc read_libraries {{with_lef 1} {corners ""}} {
  global platform_dir vt_flavours bank_macro group_macro
  if {$corners eq ""} {
    set corners $::corners
  }
  if {$with_lef} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$bank_macro.lef
    read_lef $platform_dir/lef/$group_macro.lef
  }

  # The kit's fast and slow libraries differ in a few arcs of the same cells, and one file per macro serves
  # every corner. Those warnings are silenced, so the log shows the design's own.
  suppress_message STA 1111
  suppress_message STA 1212
  suppress_message STA 1140

  # The cell libraries come first, so the SDC is read in ps and fF
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach vt $vt_flavours {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_${date}.lib*]
      }
    }
    # The macros have one typical view, used at every corner
    read_liberty -corner $corner $platform_dir/lib/NLDM/$bank_macro.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/$group_macro.lib
  }
}

proc set_parasitics_model {} {
  global platform_dir layer_resistance
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# A name in the SDC that matches nothing stops the stage
proc read_constraints {{sdc ""} {scan_free 1}} {
  if {$sdc eq ""} {
    set sdc constraints/$::design.func.sdc
  }
  set ::flow_scan_free $scan_free
  set ::env(FBT_CORE_PERIOD) $::core_period
  rename ::sta::sta_warn ::flow_sta_warn
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "SDC name matches nothing (STA-$id): $message"
    }
    ::flow_sta_warn $id $message
  }
  set failed [catch {read_sdc $sdc} result options]
  rename ::sta::sta_warn {}
  rename ::flow_sta_warn ::sta::sta_warn
  if {$failed} {
    return -options $options $result
  }
}

proc load_checkpoint {odb} {
  global dont_use
  read_libraries 0
  read_db $odb
  read_constraints
  set_parasitics_model
  set_dont_use $dont_use
}

proc save_checkpoint {stage} {
  global build
  write_db $build/$stage.odb.tmp
  file rename -force $build/$stage.odb.tmp $build/$stage.odb
}

proc report_stage {stage} {
  global reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set report [open $reports/$stage.txt w]
  puts $report "instances [llength [$block getInsts]]"
  puts $report "cells [expr {$cells}]"
  puts $report "slvt_share_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]"
  puts $report "utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]"
  puts $report "design_area_um2 [format %.1f [expr {[rsz::design_area] * 1e12}]]"
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts $report "setup_wns_ps_$corner [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
    puts $report "setup_tns_ps_$corner [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
  }
  close $report
  puts [exec cat $reports/$stage.txt]
}
