source [file dirname [info script]]/../flow/settings.tcl

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/$sram_master.lef
if {$level eq "exu_top"} {
  foreach master {exu_thread exu_exec} {
    read_lef $::env(PART_DIR)/$master/final/$master.lef
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failed 0

proc area {box} {
  global units
  return [expr {double([$box xMax] - [$box xMin]) / $units * double([$box yMax] - [$box yMin]) / $units}]
}

proc figure {name value {unit ""}} {
  global level
  puts [format "figure %s %s %s %s" $level $name $value $unit]
}

proc limit {name ok detail} {
  global failed
  if {$ok} {
    puts "pass: $name ($detail)"
  } else {
    incr failed
    puts "FAIL: $name ($detail)"
  }
}

# cells by kind, without fill, decap and taps
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set inst_area [area [$inst getBBox]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
    lappend macros $inst
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $inst_area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $inst_area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
set core_area [area [$block getCoreArea]]
set die [$block getDieArea]
figure die_width_um [format %.2f [expr {double([$die dx]) / $units}]]
figure die_height_um [format %.2f [expr {double([$die dy]) / $units}]]
figure core_area_um2 [format %.1f $core_area]
figure cells $cells
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# vt mix
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
figure slvt_cells $slvt
figure slvt_pct [format %.1f $slvt_share]
limit "vt mix" [expr {$slvt_share <= 32.0}] [format "%.1f%% of %d cells are SLVT, at most 32%%" $slvt_share $cells]

# the top: its own region, the outline and the channels between partitions
if {$level eq "exu_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  figure aspect_ratio [format %.3f $aspect]
  set partitions_area 0.0
  set boxes {}
  foreach inst $macros {
    set partitions_area [expr {$partitions_area + [area [$inst getBBox]]}]
    lappend boxes [$inst getName] [$inst getBBox]
  }
  figure top_logic_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $partitions_area)}]]

  # gaps between neighbours that face each other along x or along y
  set widest 0.0
  foreach {name_a box_a} $boxes {
    foreach {name_b box_b} $boxes {
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
      set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
      set gap {}
      if {$overlap_y > 0} {
        set gap [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
      } elseif {$overlap_x > 0} {
        set gap [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
      }
      if {$gap ne "" && $gap > 0 && $gap < 20 * $units} {
        set width [expr {double($gap) / $units}]
        figure "channel_${name_a}_${name_b}_um" [format %.2f $width]
        set widest [expr {max($widest, $width)}]
      }
    }
  }
  limit "channels" [expr {$widest > 0 && $widest <= 12.0}] [format "widest %.2f um, at most 12 um" $widest]
}

puts "layout_figures $level: [expr {$failed ? "FAIL" : "pass"}]"
exit [expr {$failed > 0}]
