source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/limits.tcl

read_db $build_dir/spares.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {$signal_wire_layers ne ""} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_wire_rc -clock -layer $clock_layer
if {$estimate_from_rules} {
  estimate_from_rules $extraction_rules
}
set_dont_use $dont_use
set block [ord::get_db_block]

# the tree builder would put the srams on a macro tree of their own, clocked well before the registers.
# their clock pins are taken off the clock net here and hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root {*}$clock_tree_options
set_propagated_clock [all_clocks]

# a clock net is ungated when it reaches the clock port through buffers and inverters of the tree alone
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# leaf nets of the register tree
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver ne "NULL" && $sinks > 0 && [string match BUF* [[$driver getMaster] getName]] && [ungated $net]} {
      lappend leaves $net $driver
    }
  }
  return $leaves
}

# each sram gets a strong buffer of its own beside the nearest leaf buffer, on the same parent net,
# since its two clock pins load a leaf net far more than registers do. leaves behind a clock gate are
# passed over, or the sram would be clocked only while that gate is open.
set leaves [leaf_nets]
set index 0
foreach {rclk wclk} $sram_clocks {
  lassign [$rclk getAvgXY] found pin_x pin_y
  set best {}
  set best_distance inf
  foreach {net driver} $leaves {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $rclk connect $net
  $wclk connect $net
  $buffer setLocation [expr {int($pin_x) - 2000}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: [[$rclk getInst] getName] on [$buffer getName] beside [$best getName]"
  incr index
}
global_connect
detailed_placement

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# hold is repaired on a trial global route, whose estimate follows the extraction far closer than the
# placement's, so that its buffers are placed before the route stage
set_routing_layers -signal $signal_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  if {[string range $layer 1 end] <= [string range $top_layer 1 end]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
keep_long_nets_up
global_route
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
repair_hold -hold_margin $hold_margin {*}$route_hold_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
