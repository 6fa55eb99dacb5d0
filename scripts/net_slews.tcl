# Design aid, not a check: lists the signal nets with the highest load slew of a database, with the
# parasitics of one stage (report_net_slews in flow/timing.tcl), so that the slew margin of the repair
# at global route can be set from how far the global route's estimate falls short of extraction.
#   NET_SLEWS_DB      database to read
#   NET_SLEWS_SPEF    extracted parasitics, read for each corner; without it the global route is run
#                     again on the database with the flow's layer settings and its estimate is used
#   NET_SLEWS_REPORT  output file; NET_SLEWS_COUNT nets (default 40)
#   NET_SLEWS_NETS    nets listed after those, whatever their rank
source flow/common.tcl
source flow/timing.tcl
foreach name {NET_SLEWS_DB NET_SLEWS_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
load_checkpoint $::env(NET_SLEWS_DB)
set_propagated_clock [all_clocks]
if {[info exists ::env(NET_SLEWS_SPEF)]} {
  read_routed_parasitics $::env(NET_SLEWS_SPEF)
} else {
  # Guides read from a file give no parasitics, so the route is run again
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion
  constrain_built_tree -global_routing
}
set count [expr {[info exists ::env(NET_SLEWS_COUNT)] ? $::env(NET_SLEWS_COUNT) : 40}]
set named [expr {[info exists ::env(NET_SLEWS_NETS)] ? $::env(NET_SLEWS_NETS) : {}}]
report_net_slews $::env(NET_SLEWS_REPORT) $count $named
puts [exec head -12 $::env(NET_SLEWS_REPORT)]
