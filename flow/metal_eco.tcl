source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

# the released top, with its own parasitics for the timing before the change
set base_dir $::env(BASE_DIR)
read_db $base_dir/final/$level.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $base_dir/final/$level.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] $inst
}
set cells_before [dict size $instances]

proc instance {name} {
  global instances
  if {![dict exists $instances $name]} {
    error "eco: no instance $name"
  }
  return [dict get $instances $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {from to} {
  global units
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {double(abs($x0 - $x1) + abs($y0 - $y1)) / $units}]
}

# back through buffers to the net that a logic cell or register drives, counting the inverters on the way
proc source_of {net} {
  set inversions 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      error "eco: net [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[string match BUF* $master]} {
      set net [pin_net $inst A]
    } elseif {[string match INV* $master]} {
      set net [pin_net $inst A]
      incr inversions
    } else {
      return [list $net $inversions $inst]
    }
  }
}

# counters and their increments by register name, bits in the order of the rtl's vectors
proc registers {prefix} {
  global instances
  set found {}
  dict for {name inst} $instances {
    if {[regexp "^[string map {. \\.} $prefix]\\\\?\\\[(\\d+)\\\\?\\\]\\\$_" $name all bit]} {
      lappend found [list $bit $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set retired [registers u_control_registers.retired]
set retire_count [registers u_writeback.retire_count]
set ecc_corrected [registers u_control_registers.ecc_corrected]
set ecc_corrected_count [registers u_writeback.ecc_corrected_count]
set ecc_uncorrectable [registers u_control_registers.ecc_uncorrectable]
set ecc_uncorrectable_count [registers u_writeback.ecc_uncorrectable_count]
if {[llength $retired] != 128 || [llength $retire_count] != 8 || [llength $ecc_corrected] != 32 \
    || [llength $ecc_uncorrectable] != 32 || [llength $ecc_corrected_count] == 0 \
    || [llength $ecc_uncorrectable_count] == 0} {
  error "eco: counter registers not found as expected"
}

# counters as {name clear_group registers increments}
set counters {}
foreach thread {0 1 2 3} {
  lappend counters [list retired$thread retired [lrange $retired [expr {32 * $thread}] [expr {32 * $thread + 31}]] \
    [lrange $retire_count [expr {2 * $thread}] [expr {2 * $thread + 1}]]]
}
lappend counters [list ecc_corrected ecc $ecc_corrected $ecc_corrected_count]
lappend counters [list ecc_uncorrectable ecc $ecc_uncorrectable $ecc_uncorrectable_count]

# the reset register, whose QN is the inverted reset that every clear term holds
set reset_register [instance {u_clock_reset.core_rst_n$_DFF_P_}]
set reset_inverted [pin_net $reset_register QN]

# slack at the D pins of the counters' low bits
proc report_low_bits {} {
  global counters
  foreach counter $counters {
    lassign $counter name group registers increments
    foreach register [lrange $registers 0 [expr {[llength $increments] - 1}]] {
      report_checks -to [get_pins [$register getName]/D] -path_delay min_max -format end
    }
  }
}
report_low_bits

# the gate in front of each low bit's D takes the inverted clear or reset of its group. that term is the one
# source that these gates share, and it must come from a cell that ORs the clear with the inverted reset.
set clear_terms [dict create]
foreach counter $counters {
  lassign $counter name group registers increments
  set shared {}
  foreach register [lrange $registers 0 [expr {[llength $increments] - 1}]] {
    set gate [[driver [pin_net $register D]] getInst]
    set sources {}
    foreach net [input_nets $gate] {
      lappend sources [[lindex [source_of $net] 0] getName]
    }
    if {$register eq [lindex $registers 0]} {
      set shared $sources
    }
    set kept {}
    foreach source $shared {
      if {[lsearch -exact $sources $source] >= 0} {
        lappend kept $source
      }
    }
    set shared $kept
  }
  if {[llength $shared] != 1} {
    error "eco: $name has [llength $shared] terms shared by all its bits: $shared"
  }
  set term [[driver [$block findNet [lindex $shared 0]]] getInst]
  if {![string match AO32* [master_of $term]]} {
    error "eco: the shared term of $name comes from [master_of $term], not an AO32"
  }
  foreach pin {B1 B2} {
    lassign [source_of [pin_net $term $pin]] reset_root reset_inversions
    if {$reset_root ne $reset_inverted || $reset_inversions != 0} {
      error "eco: [$term getName]/$pin is not the inverted reset"
    }
  }
  if {[dict exists $clear_terms $group] && [dict get $clear_terms $group] ne $term} {
    error "eco: the counters of group $group have different clear terms"
  }
  dict set clear_terms $group $term
  puts "eco: $name: clear term [$term getName] ([master_of $term]), [llength $increments] increment bits"
}

# the new term of every low bit: when the clear acts out of reset, D takes the increment bit. the clear and
# the old D never hold together, since the old D is cut by the same clear.
set clear_nets [dict create]
foreach counter $counters {
  lassign $counter name group registers increments
  foreach register [lrange $registers 0 [expr {[llength $increments] - 1}]] {
    set gate [[driver [pin_net $register D]] getInst]
    foreach net [input_nets $gate] {
      lassign [source_of $net] root inversions term
      if {$term eq [dict get $clear_terms $group] && $inversions % 2 == 1 && ![dict exists $clear_nets $group]} {
        dict set clear_nets $group $net
      }
    }
  }
}
foreach group [dict keys $clear_terms] {
  if {![dict exists $clear_nets $group]} {
    error "eco: no inverted clear term of group $group in front of a low bit"
  }
}
set reset_net [pin_net [dict get $clear_terms retired] B1]

# free spare cells, by the kind of logic they give
set pool {}
dict for {name inst} $instances {
  if {[regexp {^spare_g\d+_} $name] && ![string match TIE* [master_of $inst]] && ![string match SDF* [master_of $inst]]} {
    if {[pin_net $inst Y] eq "NULL"} {
      lappend pool $inst
    }
  }
}
puts "eco: [llength $pool] free spare gates"

proc kind {inst} {
  regexp {^([A-Z]+[0-9]*)x} [master_of $inst] all kind
  return $kind
}

proc spare_group {inst} {
  regexp {^spare_(g\d+)_} [$inst getName] all group
  return $group
}

# the free cell of one of the kinds nearest to a point, in one group or in any
proc nearest {kinds point {group ""}} {
  global pool
  set best ""
  set best_distance 1e9
  foreach inst $pool {
    if {[lsearch -exact $kinds [kind $inst]] >= 0 && ($group eq "" || [spare_group $inst] eq $group)} {
      set distance [distance_um $point [center $inst]]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return $best
}

proc take {inst} {
  global pool used
  set index [lsearch -exact $pool $inst]
  set pool [lreplace $pool $index $index]
  lappend used $inst
  return $inst
}

# rewiring, with the nets whose pins change kept for routing
set touched {}
set lost {}
set used {}
proc connect_pin {inst pin net} {
  global touched lost
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend touched $old
    lappend lost $old
  }
  $iterm connect $net
  lappend touched $net
}

proc drive {inst name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  connect_pin $inst Y $net
  return $net
}

# an inverter from an INV, or from a NAND2 with both inputs joined
proc invert {inst net name} {
  if {[kind $inst] eq "NAND2"} {
    connect_pin $inst A $net
    connect_pin $inst B $net
  } else {
    connect_pin $inst A $net
  }
  return [drive $inst $name]
}

# new routes stay on M2 to M4, so that fewer masks change
set eco_top_layer M4
set_routing_layers -signal M2-$eco_top_layer -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  if {[string range $layer 1 end] <= [string range $eco_top_layer 1 end]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# the clear out of reset, one gate per group near the middle of its counters' low bits
set clear_ok [dict create]
set clear_ok_inverted [dict create]
set group_centers [dict create]
foreach counter $counters {
  lassign $counter name group registers increments
  foreach register [lrange $registers 0 [expr {[llength $increments] - 1}]] {
    dict lappend group_centers $group [center $register]
  }
}
dict for {group points} $group_centers {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set group_centers $group [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  set gate [take [nearest NOR2 [dict get $group_centers $group]]]
  connect_pin $gate A [dict get $clear_nets $group]
  connect_pin $gate B $reset_net
  dict set clear_ok $group [drive $gate eco_clear_${group}]
  puts "eco: clear of $group from [$gate getName]"
}
set reset_true ""

# each low bit: D = old D or (clear and increment), as an inverted increment into an AO21 or AO22, or
# as a NOR2 of the inverted clear and inverted increment into an XOR2 or OA21. both cells of a pair come
# from one group, the nearest that still has them.
set patch_rows {}
foreach counter $counters {
  lassign $counter name group registers increments
  foreach register [lrange $registers 0 [expr {[llength $increments] - 1}]] increment $increments {
    set bit [lsearch -exact $registers $register]
    set old_d [pin_net $register D]
    set increment_inverted [pin_net $increment QN]
    set point [center $register]

    set choices {}
    foreach spare [lsort -unique [lmap inst $pool {spare_group $inst}]] {
      set or_gate [nearest {AO21 AO22} $point $spare]
      set inverter [nearest {INV NAND2} $point $spare]
      if {$or_gate ne "" && $inverter ne ""} {
        lappend choices [list [distance_um $point [center $or_gate]] inverted $inverter $or_gate]
      }
      set or_gate [nearest {XOR2 OA21} $point $spare]
      set nor_gate [nearest NOR2 $point $spare]
      if {$or_gate ne "" && $nor_gate ne ""} {
        lappend choices [list [distance_um $point [center $or_gate]] nor $nor_gate $or_gate]
      }
    }
    if {$choices eq ""} {
      error "eco: no spare pair left for $name bit $bit"
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] cost form first second
    take $first
    take $second

    if {$form eq "inverted"} {
      set increment_true [invert $first $increment_inverted eco_${name}_${bit}_increment]
      connect_pin $second A1 [dict get $clear_ok $group]
      connect_pin $second A2 $increment_true
      if {[kind $second] eq "AO21"} {
        connect_pin $second B $old_d
      } else {
        connect_pin $second B1 $old_d
        connect_pin $second B2 $old_d
      }
    } else {
      if {![dict exists $clear_ok_inverted $group]} {
        set gate [take [nearest {INV NAND2} [dict get $group_centers $group]]]
        dict set clear_ok_inverted $group [invert $gate [dict get $clear_ok $group] eco_clear_${group}_inverted]
        puts "eco: inverted clear of $group from [$gate getName]"
      }
      connect_pin $first A [dict get $clear_ok_inverted $group]
      connect_pin $first B $increment_inverted
      set term [drive $first eco_${name}_${bit}_term]
      if {[kind $second] eq "XOR2"} {
        connect_pin $second A $term
        connect_pin $second B $old_d
      } else {
        if {$reset_true eq ""} {
          set gate [take [nearest {INV NAND2} [center $second]]]
          set reset_true [invert $gate $reset_net eco_reset_true]
          puts "eco: reset from [$gate getName]"
        }
        connect_pin $second A1 $old_d
        connect_pin $second A2 $term
        connect_pin $second B $reset_true
      }
    }
    set new_d [drive $second eco_${name}_${bit}_d]
    connect_pin $register D $new_d
    lappend patch_rows [format "%-18s %2d %-9s %-22s %-22s %6.1f %6.1f" $name $bit $form [$first getName] [$second getName] \
      [distance_um $point [center $second]] [distance_um [center $second] [center $first]]]
  }
}

puts "eco: counter            bit form      first gate             second gate            um to D  um between"
foreach row $patch_rows {
  puts "eco: $row"
}

# used spares stay held, as are the tie nets that still hold spare inputs. a net that lost a pin is routed
# anew, and one that only gained pins keeps its wires and is extended to them.
foreach inst $used {
  $inst setDoNotTouch 1
}
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [lsearch -exact $lost $net] >= 0} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "eco: [llength $used] spare cells used, [llength $rerouted] nets routed again"
set file [open $build_dir/eco_nets.txt w]
puts $file [join [lsort $rerouted] "\n"]
close $file
set file [open $build_dir/eco_cells.txt w]
foreach inst $used {
  puts $file "[$inst getName] [master_of $inst]"
}
close $file

global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
report_route_overflow "eco stage" $build_dir
detailed_route -output_drc $build_dir/eco_route_drc.rpt -verbose 1
check_antennas

# every cell, fill cell and spare of the base is still there, and nothing was added
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: [llength [$block getInsts]] cells after the change, $cells_before before"
}
check_placement -verbose
check_routed_drc $build_dir/eco_drc.rpt

set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$level.spef
read_spef $final_dir/$level.spef
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_low_bits
report_check_types -max_slew -max_capacitance -max_fanout -violators
