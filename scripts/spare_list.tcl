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

# every spare of the layout, listed and judged
set rows {}
set found [dict create]
set complete [dict create]
set resized {}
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
  lappend rows [list $group $name $master [um $x] [um $y] [$inst getOrient]]
  dict set found $group $member $inst
  set good 1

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
    } elseif {![tied [$iterm getNet]]} {
      fault "$name/$pin is not tied"
      set good 0
    }
  }

  # a spare flop drives nothing, so no scan chain runs through it
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
    fault "$name/QN drives [[$output getNet] getName]"
    set good 0
  }
  if {$good} {
    dict lappend complete $group $inst
  }
}

set file [open $::env(SPARE_LIST).new w]
puts $file "group,instance,master,x_um,y_um,orientation"
foreach row [lsort -index 1 [lsort -index 0 $rows]] {
  puts $file [join $row ,]
}
close $file

# a group counts where the middle of its cells lies, and only with every member sound
set obstacles [spare_obstacles $block]
set regions [spare_regions $block $obstacles]
set served [lmap region [spare_served $block $regions] {lindex $region 0}]
set holding [dict create]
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
  dict lappend holding $home $group
  incr groups
}

foreach region $regions {
  set region_name [lindex $region 0]
  set held [expr {[dict exists $holding $region_name] ? [dict get $holding $region_name] : {}}]
  if {$region_name in $served && $held eq {}} {
    fault "region $region_name holds no complete group"
  } elseif {$held ne {}} {
    puts "region $region_name: [llength $held] complete [expr {[llength $held] == 1 ? "group" : "groups"}] ([join $held { }])"
  } else {
    puts "region $region_name: no group, [format %.0f [lindex $region 5]] um2 free"
  }
}
if {[dict exists $holding outside]} {
  fault "groups [join [dict get $holding outside] { }] lie outside the grid"
}
if {$groups != $spare_groups} {
  fault "$groups complete groups, the settings give $spare_groups"
}
foreach entry $resized {
  puts "resized: $entry"
}

if {$failed} {
  puts "spare_list $level: FAIL, [expr {$failed == 1 ? "1 finding" : "$failed findings"}], list in $::env(SPARE_LIST).new"
  exit 1
}
file rename -force $::env(SPARE_LIST).new $::env(SPARE_LIST)
puts "spare_list $level: pass, $groups groups in [llength $served] regions, [llength $rows] cells in $::env(SPARE_LIST)"
