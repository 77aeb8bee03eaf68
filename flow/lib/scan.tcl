# CLOCK DOMAIN OF EACH SCAN FLOP
# A clock net is traced back through buffers, inverters and clock gates to its
# port, so every gated branch counts with the clock that feeds its gate.
proc clock_source {net} {
  if {[info exists ::scan_clock_of_net($net)]} {
    return $::scan_clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inputs {}
      set clock_inputs {}
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
          if {[[$input getMTerm] getSigType] eq "CLOCK"} {
            lappend clock_inputs $input
          }
        }
      }
      if {[llength $clock_inputs] == 1} {
        set source [clock_source [[lindex $clock_inputs 0] getNet]]
      } elseif {[llength $inputs] == 1} {
        set source [clock_source [[lindex $inputs 0] getNet]]
      } else {
        error "scan: clock net [$net getName] is driven by [[$iterm getInst] getName], which is no buffer or clock gate"
      }
    }
  }
  if {$source eq ""} {
    error "scan: clock net [$net getName] has no driver"
  }
  set ::scan_clock_of_net($net) $source
  return $source
}

# GATED BRANCH OF EACH SCAN FLOP
# The branch is the clock gate nearest to the flop up its clock net, or the clock port where there is none.
# The tree builder gives each gate's net a subtree of its own, so flops of one branch share a tree.
proc clock_branch {net} {
  if {[info exists ::scan_branch_of_net($net)]} {
    return $::scan_branch_of_net($net)
  }
  set branch ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set branch [$bterm getName]
    }
  }
  if {$branch eq ""} {
    set driver [[$net getFirstOutput] getInst]
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1} {
      set branch [clock_branch [[lindex $inputs 0] getNet]]
    } else {
      set branch [$driver getName]
    }
  }
  set ::scan_branch_of_net($net) $branch
  return $branch
}

proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF|INV)} $master]} {
      return
    }
    set next "NULL"
    set input [$driver getFirstInput]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
