# nets over a slew aim (SLEW) or their load limit in one view of the layout, or the nets of NETS, with
# their driver, fanout and worst slew. PARASITICS is placement, global_route or a SPEF file.
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/libraries.tcl

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$signal_wire_layers ne ""} {
  set_wire_rc -signal -layers $signal_wire_layers
}
# ESTIMATE_FROM_RULES, where given, overrides the level's setting, to read a stage as either flow had it
if {[info exists ::env(ESTIMATE_FROM_RULES)]} {
  set estimate_from_rules $::env(ESTIMATE_FROM_RULES)
}
if {[info exists estimate_from_rules] && $estimate_from_rules} {
  estimate_from_rules $extraction_rules
}
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} elseif {$::env(PARASITICS) eq "global_route"} {
  set_routing_layers -signal $signal_layers -clock $clock_route_layers
  foreach {layer adjustment} $layer_adjustments {
    if {[string range $layer 1 end] <= [string range $top_layer 1 end]} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route
  estimate_parasitics -global_routing
} else {
  read_spef $::env(PARASITICS)
}
set_max_transition $::env(SLEW) [current_design]

if {[info exists ::env(NETS)]} {
  set file [open $::env(NETS)]
  set nets [split [string trim [read $file]] \n]
  close $file
} else {
  set report $::env(OUT).violators
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set nets {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line found pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
        lappend nets [get_full_name $net]
      }
    }
  }
  close $file
}

set out [open $::env(OUT) w]
puts $out "net\tdriver\tfanout\tslew_ps"
foreach name $nets {
  set net [get_nets $name]
  set driver -
  set fanout 0
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {[get_property $pin direction] eq "output"} {
      set driver [get_property [get_property $pin instance] ref_name]
    } else {
      incr fanout
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set driver "port [get_full_name $port]"
    } else {
      incr fanout
    }
  }
  puts $out [format "%s\t%s\t%d\t%.1f" $name $driver $fanout $slew]
}
close $out
puts "slew_nets: [llength $nets] nets written to $::env(OUT)"
