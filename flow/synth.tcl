yosys -import
source flow/config.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports $build/lib

# LIBERTY
# Cell libraries are unpacked once into the build folder, for ABC and dfflibmap
set cell_libs {}
foreach vt $vt_flavours {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set source [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${synth_corner}_nldm_${date}.lib*]
    set target $build/lib/[file rootname [file tail $source]].lib
    set target [string map {.lib.lib .lib} $target]
    if {[file extension $source] eq ".gz"} {
      exec gzip -dc $source > $target
    } else {
      file copy -force $source $target
    }
    lappend cell_libs $target
  }
}
set flop_lib [lindex [lsearch -all -inline $cell_libs *SEQ*] 0]
set macro_libs [list $platform_dir/lib/NLDM/$bank_macro.lib $platform_dir/lib/NLDM/$group_macro.lib]

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $design

# UNITS
# Each instance of the top keeps its boundary until mapping is done, so cells can be counted by unit
set units {}
foreach cell [tee -q -s result.string select -list $design/c:*] {
  set instance [lindex [split $cell /] 1]
  if {![string match {$*} $instance]} {
    lappend units $instance
  }
}
foreach module [tee -q -s result.string select -list-mod $design/c:* %M] {
  setattr -mod -set keep_hierarchy 1 $module
}

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc

# REGISTER NAMES
# Flops are named after the register they hold, so equivalence can match them
splitnets
yosys rename -wire t:*DFF*

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load"
close $constraints
setundef -zero
# Two rounds of restructuring and delay mapping, then buffering and sizing
abc -script flow/abc.script {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr
splitnets
opt_clean -purge

# TIES AND PASS-THROUGH WIRES
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[lindex $vt_flavours 0] H -locell TIELOx1_ASAP7_75t_[lindex $vt_flavours 0] L
insbuf -buf BUFx2_ASAP7_75t_[lindex $vt_flavours 0] A Y

# REPORTS
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1] -top $design

# NETLIST
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# CELL COUNTS
# Flattened cells keep their unit's instance name, as a prefix or behind $flatten for mapped cells
proc unit_counts {args} {
  global design units
  set counts [dict create top 0]
  foreach unit $units {
    dict set counts $unit 0
  }
  foreach cell [split [string trim [tee -q -s result.string select -list {*}$args]] \n] {
    set name [regsub {^\$flatten\\} [string range $cell [string length $design/] end] {}]
    set owner top
    foreach unit $units {
      if {[string first "$unit." $name] == 0} {
        set owner $unit
        break
      }
    }
    dict incr counts $owner
  }
  return $counts
}
set cells [unit_counts $design/c:* $design/t:\$* %d]
set flops [unit_counts $design/t:DFF* $design/t:SDF* %u]
set slvt [unit_counts $design/t:*_ASAP7_75t_SL]
set total_cells [tcl::mathop::+ {*}[dict values $cells]]
set total_flops [tcl::mathop::+ {*}[dict values $flops]]
set share [expr {double([tcl::mathop::+ {*}[dict values $slvt]]) / max(1, $total_cells)}]

set report [open $reports/synth_units.txt w]
puts $report [format "%-28s %8s %8s" unit cells flops]
foreach unit [concat [lsort -dictionary $units] top] {
  puts $report [format "%-28s %8d %8d" $unit [dict get $cells $unit] [dict get $flops $unit]]
}
puts $report [format "%-28s %8d %8d" total $total_cells $total_flops]
# ABC's output buffers are counted here, though placement removes most of them
puts $report [format "%-28s %8.1f%%" "SLVT share" [expr {100 * $share}]]
close $report
puts [exec cat $reports/synth_units.txt]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
