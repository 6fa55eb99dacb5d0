proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Scan inputs and scan output ports that a net reaches through buffers
proc scan_sinks {net} {
  global scan_out_port
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[regexp "^$scan_out_port\\\[\\d+\\\]$" [$bterm getName]]} {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list pin $iterm]
      } elseif {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# Follows a clock net back through buffers and clock gates to its port
proc clock_port {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    return [[lindex $bterms 0] getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  if {[$inst findITerm $input] eq "NULL"} {
    error "clock net [$net getName] is driven by [$inst getName], neither a buffer nor a clock gate"
  }
  clock_port [[$inst findITerm $input] getNet]
}

# Flops of each chain in shift order, from its scan input to its scan output
proc trace_chains {} {
  global scan_chains scan_in_port scan_out_port
  set block [ord::get_db_block]
  set chains {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set net [[$block findBTerm "$scan_in_port\[$k\]"] getNet]
    set flops {}
    set seen {}
    while 1 {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        error "chain $k: net [$net getName] reaches [llength $sinks] scan inputs or outputs"
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "$scan_out_port\[$k\]"} {
          error "chain $k ends on [$object getName]"
        }
        break
      }
      set inst [$object getInst]
      if {[dict exists $seen $inst]} {
        error "chain $k runs into a loop at [$inst getName]"
      }
      dict set seen $inst 1
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    lappend chains [list $k [clock_port [[[lindex $flops 0] findITerm CLK] getNet]] $flops]
  }
  return $chains
}
