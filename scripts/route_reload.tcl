# Experiment, not a check: reads a routed stage back, from its database or from its DEF with the same
# LEFs and the stage's guides, and runs the detailed router over it with nothing changed. The first
# pass's count is in the log (Number of violations after the 0th iteration); a layout read back exactly
# as the router left it shows none there.
#   RELOAD_FROM   db or def
#   RELOAD_DB     the stage's database (db)
#   RELOAD_DEF    the stage's DEF, and RELOAD_GUIDE its global route guides (def)
#   RELOAD_OUT    folder for the router's DRC report and log summary
#   RELOAD_ITERS  the router's -droute_end_iter (default 1)
source flow/config.tcl
set_thread_count $::env(RELOAD_THREADS)
file mkdir $::env(RELOAD_OUT)
if {$::env(RELOAD_FROM) eq "db"} {
  read_db $::env(RELOAD_DB)
} elseif {$::env(RELOAD_FROM) eq "def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$bank_macro.lef
  read_lef $platform_dir/lef/$group_macro.lef
  read_def $::env(RELOAD_DEF)
  read_guides $::env(RELOAD_GUIDE)
} else {
  error "RELOAD_FROM is db or def"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set iters [expr {[info exists ::env(RELOAD_ITERS)] ? $::env(RELOAD_ITERS) : 1}]
set start [clock seconds]
detailed_route -output_drc $::env(RELOAD_OUT)/drc.rpt -droute_end_iter $iters -verbose 1
set file [open $::env(RELOAD_OUT)/summary.txt w]
puts $file "from $::env(RELOAD_FROM)"
puts $file "passes $iters"
puts $file "violations [drt::detailed_route_num_drvs]"
puts $file "seconds [expr {[clock seconds] - $start}]"
close $file
puts [exec cat $::env(RELOAD_OUT)/summary.txt]
