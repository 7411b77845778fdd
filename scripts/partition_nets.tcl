source [file dirname [info script]]/../flow/settings.tcl

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/$sram_master.lef
foreach master {exu_thread exu_exec} {
  read_lef $::env(PART_DIR)/$master/final/$master.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# buffers are the cells that the flow's repair steps name. a partition net is followed through them to the
# first cell of another kind or to another partition's pin, and its reach is the farthest such end.
set buffer_pattern {^(input|output|rebuffer|split|max_length|load_slew|max_fanout|max_cap|wire|hold)\d+$}

proc is_buffer {inst} {
  global buffer_pattern
  return [regexp $buffer_pattern [$inst getName]]
}

proc is_filler {inst} {
  set name [[$inst getMaster] getName]
  return [regexp {^(TAPCELL|FILLER|DECAP)} $name]
}

# partitions and their boxes
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeregfile* [[$inst getMaster] getName]]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  error "partition_nets: the DEF holds no partition"
}

# the regions of the top: die margin, the channels between the partitions, the east column, else other
set die [$block getDieArea]
set margin $edge_margin
proc region_of {x y} {
  global partitions die margin
  set die_ux [um [$die xMax]]
  set die_uy [um [$die yMax]]
  if {$x < $margin || $y < $margin || $x > $die_ux - $margin || $y > $die_uy - $margin} {
    return margin
  }
  set exec_box [[[ord::get_db_block] findInst u_exec] getBBox]
  set thread_box [[[ord::get_db_block] findInst u_thread1] getBBox]
  set thread_ly [um [[[[ord::get_db_block] findInst u_thread1] getBBox] yMin]]
  set south_uy [um [[[[ord::get_db_block] findInst u_thread3] getBBox] yMax]]
  if {$x >= [um [$exec_box xMin]]} {
    return east_column
  }
  if {$y > $south_uy && $y < $thread_ly} {
    return horizontal_channel
  }
  return vertical_channel
}

# synthesized logic by unit
set unit_area [dict create]
set unit_cells [dict create]
set unit_sum [dict create]
set unit_region [dict create]
set top_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $inst] || [is_buffer $inst]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(clkbuf_|sram_clock_buffer_|spare_g|scan_en_buffer_)} $name]} {
    continue
  }
  incr top_cells
  if {![regexp {^(u_[a-z_]+)\.} $name found unit]} {
    set unit other
  }
  if {[regexp {g_thread\[(\d)\]} $name found thread]} {
    set unit "$unit thread$thread"
  }
  lassign [centre [$inst getBBox]] x y
  set area [cell_area $inst]
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0}] + $area}]
  if {![dict exists $unit_sum $unit]} {
    dict set unit_sum $unit {0.0 0.0}
  }
  lassign [dict get $unit_sum $unit] sx sy
  dict set unit_sum $unit [list [expr {$sx + $x * $area}] [expr {$sy + $y * $area}]]
  set key "$unit,[region_of $x $y]"
  dict set unit_region $key [expr {([dict exists $unit_region $key] ? [dict get $unit_region $key] : 0.0) + $area}]
}
if {$top_cells == 0} {
  error "partition_nets: the DEF holds no top cells"
}

foreach unit [lsort [dict keys $unit_area]] {
  set area [dict get $unit_area $unit]
  lassign [dict get $unit_sum $unit] sx sy
  set shares {}
  foreach region {east_column horizontal_channel vertical_channel margin} {
    set key "$unit,$region"
    lappend shares [format "%s %.1f" $region [expr {[dict exists $unit_region $key] ? [dict get $unit_region $key] : 0.0}]]
  }
  puts [format "unit %-26s cells %5d area %7.1f um2 centre %6.1f %6.1f | %s" "\"$unit\"" [dict get $unit_cells $unit] \
    $area [expr {$sx / $area}] [expr {$sy / $area}] [join $shares ", "]]
}

# partition nets: follow each pin's net through the repair buffers
proc follow {iterm} {
  set visited [dict create]
  set buffers 0
  set buffer_area 0.0
  set ends {}
  set pending [list [$iterm getNet]]
  set seen_nets [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen_nets [$net getName]]} {
      continue
    }
    dict set seen_nets [$net getName] 1
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      set inst [$other getInst]
      if {[is_filler $inst]} {
        continue
      }
      if {[[$inst getMaster] isBlock] || ![is_buffer $inst]} {
        lappend ends [centre [$other getBBox]]
        continue
      }
      if {[dict exists $visited [$inst getName]]} {
        continue
      }
      dict set visited [$inst getName] 1
      incr buffers
      set buffer_area [expr {$buffer_area + [cell_area $inst]}]
      foreach next [$inst getITerms] {
        if {[$next getSigType] eq "SIGNAL" && [$next getNet] ne "NULL" && [$next getNet] ne $net} {
          lappend pending [$next getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [centre [$bterm getBBox]]
    }
  }
  return [list $buffers $buffer_area $ends]
}

set groups [dict create]
foreach part [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
  foreach iterm [$part getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {clk}} {
      continue
    }
    regsub {\[\d+\]$} $pin {} group
    regsub {\d+$} $group {} group
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    lassign [follow $iterm] buffers buffer_area ends
    lassign [centre [$iterm getBBox]] px py
    set far 0.0
    foreach end $ends {
      lassign $end ex ey
      set far [expr {max($far, abs($ex - $px) + abs($ey - $py))}]
    }
    set key [list [$part getName] $group $direction]
    if {![dict exists $groups $key]} {
      dict set groups $key {0 0 0.0 0.0 0.0}
    }
    lassign [dict get $groups $key] nets count area sum worst
    dict set groups $key [list [expr {$nets + 1}] [expr {$count + $buffers}] [expr {$area + $buffer_area}] \
      [expr {$sum + $far}] [expr {max($worst, $far)}]]
  }
}

set totals [dict create]
foreach key [lsort [dict keys $groups]] {
  lassign $key part group direction
  lassign [dict get $groups $key] nets count area sum worst
  puts [format "group %-9s %-18s %-3s nets %4d buffers %4d %7.1f um2 reach mean %6.1f max %6.1f um" \
    $part $group $direction $nets $count $area [expr {$sum / $nets}] $worst]
  set total_key "$part $direction"
  if {![dict exists $totals $total_key]} {
    dict set totals $total_key {0 0 0.0 0.0}
  }
  lassign [dict get $totals $total_key] tn tc ta ts
  dict set totals $total_key [list [expr {$tn + $nets}] [expr {$tc + $count}] [expr {$ta + $area}] [expr {$ts + $sum}]]
}
foreach key [lsort [dict keys $totals]] {
  lassign [dict get $totals $key] nets count area sum
  puts [format "partition %-13s nets %5d buffers %5d %7.1f um2 reach mean %6.1f um" $key $nets $count $area [expr {$sum / $nets}]]
}
