# nets over the slew aim or the load limit, and their repair alone. a repair of the whole design would
# also buffer every long net that crosses a partition.
proc limit_nets {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set nets {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line found pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
        lappend nets [get_full_name $net]
      }
    }
  }
  close $file
  return $nets
}

# every net but the given ones is held, so that a repair touches those alone
proc hold_nets_but {nets} {
  set kept [get_nets *]
  set_dont_touch $kept
  unset_dont_touch [get_nets $nets]
  return $kept
}

# and released again. the spare cells' tie nets stay held, as the spare stage left them.
proc release_nets {kept} {
  unset_dont_touch $kept
  set_dont_touch [get_nets -quiet spare_*_low_*]
}

# nets whose pins span more than long_net_length um keep to the layers long_net_layers (settings.tcl)
proc keep_long_nets_up {} {
  global long_net_length long_net_layers
  if {$long_net_length eq ""} {
    return
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set long {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    if {$span > $long_net_length} {
      lappend long [$net getName]
    }
  }
  puts "long nets: [llength $long] over $long_net_length um kept to $long_net_layers"
  if {[llength $long]} {
    keep_nets_on_layers $long $long_net_layers
  }
}

# hold repair, with the delay cells of hold_cells (settings.tcl) free for its own use alone
proc repair_hold {args} {
  global hold_cells
  if {$hold_cells ne ""} {
    unset_dont_use $hold_cells
  }
  repair_timing -hold {*}$args
  if {$hold_cells ne ""} {
    set_dont_use $hold_cells
  }
}
