source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_db $build_dir/place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {$signal_wire_layers ne ""} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# regions of the grid that hold a group
set obstacles [spare_obstacles $block]
set regions [spare_regions $block $obstacles]
set served [spare_served $block $regions]
set extra [expr {$spare_groups - [llength $served]}]
if {$extra < 0 || $extra > [llength $served]} {
  error "spares: $spare_groups groups do not fit [llength $served] regions of the $spare_grid grid"
}

# control registers in each region
set control [dict create]
set control_x [dict create]
set control_y [dict create]
set control_total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set matched 0
  foreach pattern $spare_control {
    if {[string match $pattern $name]} {
      set matched 1
      break
    }
  }
  foreach pattern $spare_control_except {
    if {[string match $pattern $name]} {
      set matched 0
    }
  }
  if {!$matched} {
    continue
  }
  incr control_total
  lassign [$inst getLocation] x y
  foreach region $served {
    lassign $region region_name lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      dict incr control $region_name
      dict lappend control_x $region_name $x
      dict lappend control_y $region_name $y
    }
  }
}
if {$control_total == 0} {
  error "spares: no instance matches the control patterns of $level"
}

# the regions with the most control logic get a second group
set ranked [lsort -integer -decreasing -index 1 [lmap region $served {
  set region_name [lindex $region 0]
  list $region_name [expr {[dict exists $control $region_name] ? [dict get $control $region_name] : 0}]
}]]
set doubled {}
set doubled_control 0
foreach entry [lrange $ranked 0 [expr {$extra - 1}]] {
  lassign $entry region_name count
  if {$count == 0} {
    error "spares: $extra regions are to be doubled, but only [llength $doubled] hold control registers"
  }
  lappend doubled $region_name
  incr doubled_control $count
}
puts [format "spares: %d of %d regions of the %s grid hold a group, %s doubled with %d of %d control registers (%.0f%%)" \
  [llength $served] [llength $regions] [join $spare_grid x] \
  [expr {$doubled eq {} ? "none" : [join $doubled {, }]}] $doubled_control $control_total \
  [expr {100.0 * $doubled_control / $control_total}]]

# row grid and orientation
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set core [$block getCoreArea]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set group_width 0
foreach {kind master count} $spare_mix {
  incr group_width [expr {$count * [[$db findMaster $master] getWidth]}]
}
incr group_width [expr {$spare_ties * [[$db findMaster $spare_tie] getWidth]}]

# row position in a box nearest a point where a whole group fits clear of every keep-out and group
proc spare_site {box centre_x centre_y} {
  global obstacles site_width row_height core group_width units
  lassign $box lx ly ux uy
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set first_x [expr {$origin_x + (($lx - $origin_x + $site_width - 1) / $site_width) * $site_width}]
  set first_y [expr {$origin_y + (($ly - $origin_y + $row_height - 1) / $row_height) * $row_height}]
  set best {}
  set best_distance inf
  for {set y $first_y} {$y + $row_height <= $uy} {incr y $row_height} {
    for {set x $first_x} {$x + $group_width <= $ux} {incr x [expr {10 * $site_width}]} {
      set clear 1
      foreach keep $obstacles {
        lassign $keep keep_lx keep_ly keep_ux keep_uy
        if {$x < $keep_ux && $x + $group_width > $keep_lx && $y < $keep_uy && $y + $row_height > $keep_ly} {
          set clear 0
          break
        }
      }
      set distance [expr {abs($x + $group_width / 2 - $centre_x) + abs($y + $row_height / 2 - $centre_y)}]
      if {$clear && $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "spares: no room for a group in [lmap value $box {expr {double($value) / $units}}]"
  }
  lassign $best x y
  lappend obstacles [list $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]
  return $best
}

proc signal_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# one group side by side from x y. the inputs are shared out between the tie cells in the order of the
# cells, so that each tie drives its neighbours.
proc spare_group {group x y} {
  global block db spare_mix spare_tie spare_ties spare_clock_port row_orient sites
  set orient [dict get $row_orient $y]
  set clock [[$block findBTerm $spare_clock_port] getNet]
  set members {}
  set total 0
  set index [dict create]
  foreach {kind master count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set number [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
      dict set index $kind [expr {$number + 1}]
      set master_db [$db findMaster $master]
      lappend members [list ${kind}_$number $master_db]
      incr total [llength [signal_inputs $master_db]]
    }
  }

  set gates {}
  set flops {}
  set ties {}
  set nets {}
  set tie_index -1
  set fed 0
  set share [expr {($total + $spare_ties - 1) / $spare_ties}]
  foreach member $members {
    lassign $member suffix master
    set inputs [signal_inputs $master]
    set next [expr {$fed + [llength $inputs]}]
    if {$tie_index < 0 || $tie_index < $spare_ties - 1 && abs($next - $share) > abs($fed - $share)} {
      incr tie_index
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tielo_$tie_index]
      set low [odb::dbNet_create $block spare_${group}_low_$tie_index]
      [$tie findITerm L] connect $low
      $tie setOrient $orient
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      dict set sites [$tie getName] [list $x $y]
      incr x [[$tie getMaster] getWidth]
      lappend ties $tie
      lappend nets $low
      set fed 0
    }
    set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
    foreach pin $inputs {
      [$inst findITerm $pin] connect $low
    }
    incr fed [llength $inputs]
    set clock_pin [$master findMTerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getSigType] eq "CLOCK"} {
      [$inst findITerm CLK] connect $clock
      lappend flops $inst
    } else {
      lappend gates $inst
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set sites [$inst getName] [list $x $y]
    incr x [$master getWidth]
  }
  if {[llength $ties] != $spare_ties} {
    error "spares: group $group has [llength $ties] tie cells"
  }
  return [list $gates $flops $ties $nets]
}

# a group near the centre of each region, and a second one at the middle of the control registers of
# a doubled region
set group_number 0
set sites [dict create]
set gates {}
set flops {}
set ties {}
set tie_nets {}
foreach region $served {
  lassign $region region_name lx ly ux uy
  set targets [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
  if {$region_name in $doubled} {
    set xs [dict get $control_x $region_name]
    set ys [dict get $control_y $region_name]
    lappend targets [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
  foreach {target_x target_y} $targets {
    set group [format g%02d $group_number]
    lassign [spare_site [list $lx $ly $ux $uy] $target_x $target_y] x y
    lassign [spare_group $group $x $y] group_gates group_flops group_ties group_nets
    lappend gates {*}$group_gates
    lappend flops {*}$group_flops
    lappend ties {*}$group_ties
    lappend tie_nets {*}$group_nets
    puts [format "spares: %s in %s at %.3f %.3f" $group $region_name [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr group_number
  }
}

# gates and ties are kept from repair and buffer removal. the flops stay free, since the tree builder
# stops on a dont_touch flop, and their clock pins join the tree like any register.
set_dont_touch [get_cells [lmap inst [concat $gates $ties] {$inst getName}]]
set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]

global_connect
detailed_placement
check_placement -verbose

# every spare placed, kept and out of the scan chains
set moved 0.0
foreach inst [concat $gates $flops $ties] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "spares: [$inst getName] is [$inst getPlacementStatus]"
  }
  set keep [expr {[lsearch -exact $flops $inst] < 0}]
  if {[$inst isDoNotTouch] != $keep} {
    error "spares: [$inst getName] has dont_touch [$inst isDoNotTouch]"
  }
  lassign [dict get $sites [$inst getName]] site_x site_y
  lassign [$inst getLocation] x y
  set moved [expr {max($moved, hypot($x - $site_x, $y - $site_y) / $units)}]
}
foreach net $tie_nets {
  if {![$net isDoNotTouch]} {
    error "spares: [$net getName] is not dont_touch"
  }
}
foreach flop $flops {
  foreach pin {D SE SI} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL" || [lsearch -exact $tie_nets $net] < 0} {
      error "spares: [$flop getName]/$pin is not on a spare tie"
    }
  }
  if {[[$flop findITerm QN] getNet] ne "NULL"} {
    error "spares: [$flop getName]/QN drives [[[$flop findITerm QN] getNet] getName]"
  }
}
puts [format "spares: %d groups, %d gates, %d flops and %d tie cells, moved at most %.2f um by legalisation" \
  $group_number [llength $gates] [llength $flops] [llength $ties] $moved]

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build_dir/spares.odb
write_def $build_dir/spares.def
write_verilog $build_dir/spares.v
