proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc read_timing_views {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# A constraint that names nothing is an error, not a warning.
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::env(SDC)]
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING.*(not found|matches nothing|no such)} $line]} {
      error "constraint matches nothing: $line"
    }
  }
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc write_checkpoint {} {
  write_db $::env(OUT_DB)
  write_def [env_or OUT_DEF [file rootname $::env(OUT_DB)].def]
}

proc stage_report {name} {
  return [file rootname $::env(OUT_DB)]_$name.rpt
}

# Buffers that repair or the clock tree add join no group, and an exclusive
# region keeps them out of the channels. Each one is given the group of the
# cells that it serves, so that legalization leaves it beside them.
proc join_unit_groups {} {
  set block [ord::get_db_block]
  set total 0
  while {1} {
    set added [join_unit_groups_once $block]
    incr total $added
    if {$added == 0} {
      return $total
    }
  }
}

proc join_unit_groups_once {block} {
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        set group [$peer getGroup]
        if {$group eq "NULL"} {
          lappend groups none
        } else {
          lappend groups [$group getName]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "none"} {
      [$block findGroup $groups] addInst $inst
      incr added
    }
  }
  return $added
}
