# an empty incremental session with no rounds of rerouting has the router count its routes as they
# stand, with the layers and adjustments that the database carries. on a routed database the router
# holds only the nets without drawn wires, against the capacity that those wires leave.
proc report_route_overflow {label folder} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # nets that need a global route
  set expected 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr expected
    if {[llength [$net getGuides]] == 0} {
      lappend unrouted [$net getName]
    }
  }
  if {$expected == 0} {
    error "route overflow: every net is drawn, so there are no global routes to measure"
  }
  if {[llength $unrouted] > 0} {
    error "route overflow: [llength $unrouted] of $expected nets have no global route\
      (such as [lrange $unrouted 0 2]), so the overflow can't be measured"
  }

  # after an incremental route that left the die too crowded, laypnr reroutes every net in the next
  # session. the count runs in a trial, and the routes are compared, so that such a reroute is taken
  # back and reported instead of being measured.
  set before [file join $folder route_overflow_before.txt]
  set after [file join $folder route_overflow_after.txt]
  write_global_route_segments $before
  begin_trial
  set said ""
  try {
    tee -variable said {global_route -start_incremental}
    tee -variable said -append {global_route -end_incremental -congestion_iterations 0 -verbose}
    write_global_route_segments $after
  } on error {message} {
    end_trial -undo
    file delete $before $after
    error "route overflow: the router failed to count the routes: $message"
  }
  set routes {}
  foreach name [list $before $after] {
    set file [open $name]
    lappend routes [read $file]
    close $file
  }
  file delete $before $after
  if {[lindex $routes 0] ne [lindex $routes 1]} {
    end_trial -undo
    error "route overflow: the router rerouted nets instead of counting them, so the overflow of the\
      routes as they stand can't be measured in this session"
  }
  end_trial -keep

  # table of the router's report
  set start [string first "GRT-0096" $said]
  if {$start < 0} {
    error "route overflow: the router printed no congestion table (GRT-0096)"
  }
  set by_layer {}
  set horizontal 0
  set vertical 0
  set total ""
  foreach line [lrange [split [string range $said $start end] "\n"] 1 end] {
    if {![regexp {^(\S+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line - layer_name tracks]} {
      continue
    }
    if {$layer_name eq "Total"} {
      set total $tracks
      break
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "route overflow: the congestion table names an unknown layer in '$line'"
    }
    lappend by_layer "$layer_name $tracks"
    switch [$layer getDirection] {
      HORIZONTAL { incr horizontal $tracks }
      VERTICAL   { incr vertical $tracks }
      default    { if {$tracks > 0} { error "route overflow: $layer_name has no preferred direction" } }
    }
  }
  if {$total eq "" || [llength $by_layer] == 0} {
    error "route overflow: the congestion table could not be read"
  }
  if {$horizontal + $vertical != $total} {
    error "route overflow: the layers add up to [expr {$horizontal + $vertical}], the table's total is $total"
  }

  # laypnr warns of overflow already in memory at the start of a session, though not every time
  if {[regexp {GRT-1276\][^\n]* by (\d+) tracks} $said - warned] && $warned != $total} {
    error "route overflow: the router warned of $warned tracks at the start, its table gives $total"
  }
  if {![regexp {GRT-0014\] Routed nets: (\d+)} $said - counted] || $counted != $expected} {
    error "route overflow: the router counted [expr {[info exists counted] ? $counted : "no"}] routed nets\
      of the $expected that need a global route"
  }

  set design [$block getName]
  puts "overflow $design $label: $total tracks ($horizontal horizontal, $vertical vertical)"
  puts "overflow $design $label by layer: [join $by_layer {, }]"
  return $total
}

# a saved database, when the make include runs this file
if {[info exists ::env(OVERFLOW_DATABASE)]} {
  read_db $::env(OVERFLOW_DATABASE)
  report_route_overflow $::env(OVERFLOW_LABEL) $::env(OVERFLOW_FOLDER)
}
