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

proc um {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

proc fault {text} {
  global failed
  incr failed
  puts "FAIL: $text"
}

# members of a complete group by name, and the master each must have
set expected [dict create]
set counts [dict create]
foreach {kind master count} $spare_mix {
  for {set copy 0} {$copy < $count} {incr copy} {
    set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$number + 1}]
    dict set expected ${kind}_$number $master
  }
}
for {set number 0} {$number < $spare_ties} {incr number} {
  dict set expected tielo_$number $spare_tie
}

# a clock pin must reach the clock port through buffers and inverters only
proc on_clock_tree {net} {
  global block spare_clock_port
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $spare_clock_port} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return 0
}

proc driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    return [$net getName]
  }
  return {}
}

proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# spares that a metal-only change took into use, by the change's own record
set recorded [dict create]
if {[info exists ::env(USED_SPARES)]} {
  if {![file readable $::env(USED_SPARES)]} {
    fault "the record of used spares $::env(USED_SPARES) is missing"
  } else {
    set file [open $::env(USED_SPARES)]
    foreach line [split [read $file] \n] {
      if {[llength $line]} {
        dict set recorded [lindex $line 0] 1
      }
    }
    close $file
  }
}

# every spare of the layout, listed and judged
set rows {}
set found [dict create]
set complete [dict create]
set resized {}
set usage [dict create]
set in_use [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+_[0-9]+)$} $name -> group member] || ![dict exists $expected $member]} {
    fault "$name is no member of a spare group"
    continue
  }
  dict set found $group $member $inst
  set good 1

  # a spare whose output has a load is in use. a used one must be in the change's record, so that a scan
  # chain stitched through a spare flop still fails.
  set used no
  if {![string match tielo_* $member]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set net [loads $iterm]
      if {$net ne {}} {
        set used yes
        if {![dict exists $recorded $name]} {
          fault "$name/[[$iterm getMTerm] getName] drives $net"
          set good 0
        }
      }
    }
  }
  if {!$used && [dict exists $recorded $name]} {
    fault "$name is recorded as used but drives nothing"
    set good 0
  }
  dict unset recorded $name
  lappend rows [list $group $name $master [um $x] [um $y] [$inst getOrient] $used]
  if {![string match tielo_* $member]} {
    dict set usage $inst $used
  }
  if {$used} {
    dict set in_use $group 1
  }

  set want [dict get $expected $member]
  if {$master ne $want} {
    if {[string match SDFH* $want] && [string match SDFH* $master]} {
      lappend resized "$name $master"
    } else {
      fault "$name is $master, not $want"
      set good 0
    }
  }
  if {![$inst isPlaced]} {
    fault "$name is [string tolower [$inst getPlacementStatus]]"
    set good 0
  }

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$mterm getName]
    if {[$mterm getSigType] eq "CLOCK"} {
      if {![on_clock_tree [$iterm getNet]]} {
        fault "$name/$pin is not on the tree of $spare_clock_port"
        set good 0
      }
    } elseif {!$used && ![tied [$iterm getNet]]} {
      fault "$name/$pin is not tied"
      set good 0
    } elseif {$used && ![driven [$iterm getNet]]} {
      fault "$name/$pin is open"
      set good 0
    }
  }
  if {$good} {
    dict lappend complete $group $inst
  }
}

dict for {name flag} $recorded {
  fault "$name is recorded as used but is no spare of the layout"
}

set file [open $::env(SPARE_LIST).new w]
puts $file "group,instance,master,x_um,y_um,orientation,used"
foreach row [lsort -index 1 [lsort -index 0 $rows]] {
  puts $file [join $row ,]
}
close $file

# a group counts where the middle of its cells lies, and only with every member sound. a group that a
# change took into use still serves its region, as its free cells are left for the next change.
set obstacles [spare_obstacles $block]
set regions [spare_regions $block $obstacles]
set served [lmap region [spare_served $block $regions] {lindex $region 0}]
set holding [dict create]
set engaged [dict create]
set groups 0
for {set number 0} {$number < max($spare_groups, [dict size $found])} {incr number} {
  set group [format g%02d $number]
  set members [expr {[dict exists $found $group] ? [dict get $found $group] : {}}]
  set missing {}
  foreach member [dict keys $expected] {
    if {![dict exists $members $member]} {
      lappend missing spare_${group}_$member
    }
  }
  if {$missing ne {}} {
    if {$number < $spare_groups} {
      fault "group $group misses [llength $missing] of [dict size $expected] cells ([lrange $missing 0 3][expr {[llength $missing] > 4 ? " ..." : ""}])"
    }
    continue
  }
  if {![dict exists $complete $group] || [llength [dict get $complete $group]] != [dict size $expected]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict get $complete $group] {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [dict size $expected]}]
  set y [expr {$sum_y / [dict size $expected]}]
  set home outside
  foreach region $regions {
    lassign $region region_name lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      set home $region_name
    }
  }
  if {[dict exists $in_use $group]} {
    dict lappend engaged $home $group
  } else {
    dict lappend holding $home $group
  }
  incr groups
}

proc region_of {regions inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach region $regions {
    lassign $region region_name lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      return $region_name
    }
  }
  return outside
}

# free and used cells of each region, the tie cells left out
set cells [dict create]
set used_cells 0
dict for {inst used} $usage {
  dict incr cells "[region_of $regions $inst] $used"
  if {$used} {
    incr used_cells
  }
}

proc plural {count word} {
  return "$count $word[expr {$count == 1 ? "" : "s"}]"
}

foreach region $regions {
  set region_name [lindex $region 0]
  set held [expr {[dict exists $holding $region_name] ? [dict get $holding $region_name] : {}}]
  set taken [expr {[dict exists $engaged $region_name] ? [dict get $engaged $region_name] : {}}]
  if {$region_name in $served && $held eq {} && $taken eq {}} {
    fault "region $region_name holds no complete group"
  } elseif {$held ne {} || $taken ne {}} {
    set text [expr {$held eq {} ? "no complete group" : "[plural [llength $held] "complete group"] ([join $held { }])"}]
    if {$taken ne {}} {
      append text ", [plural [llength $taken] group] in use ([join $taken { }])"
    }
    puts "region $region_name: $text"
  } else {
    puts "region $region_name: no group, [format %.0f [lindex $region 5]] um2 free"
  }
  set free [expr {[dict exists $cells "$region_name no"] ? [dict get $cells "$region_name no"] : 0}]
  set used [expr {[dict exists $cells "$region_name yes"] ? [dict get $cells "$region_name yes"] : 0}]
  if {$free || $used} {
    puts "cells $region_name: $free free, $used used"
  }
}
if {[dict exists $holding outside]} {
  fault "groups [join [dict get $holding outside] { }] lie outside the grid"
}
if {$groups != $spare_groups} {
  fault "$groups complete or used groups, the settings give $spare_groups"
}
foreach entry $resized {
  puts "resized: $entry"
}

if {$failed} {
  puts "spare_list $level: FAIL, [expr {$failed == 1 ? "1 finding" : "$failed findings"}], list in $::env(SPARE_LIST).new"
  exit 1
}
file rename -force $::env(SPARE_LIST).new $::env(SPARE_LIST)
puts "spare_list $level: pass, $groups groups in [llength $served] regions ([dict size $in_use] in use),\
  [llength $rows] cells ($used_cells used) in $::env(SPARE_LIST)"
