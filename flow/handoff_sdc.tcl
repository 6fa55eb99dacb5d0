source flow/handoff_load.tcl

# Both modes are written with their port budgets resolved against this database's clock arrival
set mode $::env(HANDOFF_MODE)
# The 900 MHz grade's SDC is written from the same database at its own core period
if {[info exists ::env(HANDOFF_PERIOD)]} {
  set core_period $::env(HANDOFF_PERIOD)
}
read_constraints constraints/$design.$mode.sdc 0
set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $sdc.tmp
file rename -force $sdc.tmp $sdc
puts "handoff: wrote $sdc"
