source [file dirname [info script]]/../flow/settings.tcl

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/$sram_master.lef
if {$level eq "exu_top"} {
  read_lef $::env(PART_DIR)/exu_thread/final/exu_thread.lef
  read_lef $::env(PART_DIR)/exu_exec/final/exu_exec.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass: $name ($detail)"
  } else {
    incr failed
    puts "FAIL: $name ($detail)"
  }
}

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

# specification limits
set limits [read [open [file dirname [info script]]/../signoff/$level.limits.toml]]
regexp {top_layer = "(M[0-9])"} $limits -> limit_layer
verdict "routing layers" [expr {[lindex [split $signal_layers -] 1] eq $limit_layer && $top_layer eq $limit_layer}] \
  "flow $signal_layers, limit $limit_layer"
set limit_utilization [dict get {exu_thread 54 exu_exec 58 exu_top 0} $level]
verdict "target utilization" [expr {$target_utilization == $limit_utilization}] "$target_utilization%"

# utilization of the placed core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    lappend cells $inst
  }
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level ne "exu_top"} {
  verdict "utilization" [expr {$utilization >= $target_utilization - 1 && $utilization <= $target_utilization + 10}] \
    [format "%.1f%% against %d%%" $utilization $target_utilization]
}

# every cell placed, and none in a keep-out around a macro
set unplaced 0
set intruders 0
set halo [expr {int($sram_halo * $units)}]
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set margin [expr {$level eq "exu_top" ? 0 : $halo}]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin &&
        ![string match *TAP* [[$inst getMaster] getName]]} {
      incr intruders
    }
  }
}
verdict "cells placed" [expr {$unplaced == 0}] "$unplaced unplaced"
verdict "keep-outs" [expr {$intruders == 0}] "$intruders cells in a macro keep-out"

# macros
switch $level {
  exu_thread {
    set column {}
    foreach macro $macros {
      lappend column [$macro getOrient] [um [[$macro getBBox] xMax]]
    }
    set ok [expr {[llength $macros] == 4}]
    foreach {orient east} $column {
      if {$orient ne "R0" || [um [$core xMax]] - $east > 1.0} {
        set ok 0
      }
    }
    verdict "sram column" $ok "$column"
    set strip 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        incr strip
      }
    }
    verdict "hold buffer strip" [expr {$strip == 1}] "$strip soft blockages"
  }
  exu_top {
    set ok 1
    set seen {}
    foreach {instance master orientation} $partitions {
      set inst [$block findInst $instance]
      if {$inst eq "NULL" || [$inst getOrient] ne $orientation} {
        set ok 0
      } else {
        lappend seen $instance [$inst getOrient]
      }
    }
    verdict "partition orientation" $ok $seen
  }
}

# pin sides and layers
proc side_of {bterm} {
  global block
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list left $layer [um [$box yMin]]] }
      if {[$box xMax] >= [$die xMax]} { return [list right $layer [um [$box yMin]]] }
      if {[$box yMin] <= [$die yMin]} { return [list bottom $layer [um [$box xMin]]] }
      if {[$box yMax] >= [$die yMax]} { return [list top $layer [um [$box xMin]]] }
      return [list inside $layer 0]
    }
  }
  return {none none 0}
}

set rules [dict create \
  exu_thread {{* bottom {M3 M5}}} \
  exu_exec {{dc_* right {M4}} {* top {M3 M5}}} \
  exu_top {{fe_op0* left {M6}} {fe_op1* left {M6}} {fe_* left {M4}} {dc_* right {M4}} {* top {M5}}}]
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [side_of $bterm] side layer along
  foreach rule [dict get $rules $level] {
    lassign $rule pattern want_side want_layers
    if {[string match $pattern $name]} {
      if {$side ne $want_side || $layer ni $want_layers} {
        lappend wrong "$name $side $layer"
      }
      break
    }
  }
}
verdict "pin sides and layers" [expr {[llength $wrong] == 0}] "[llength $wrong] wrong [lrange $wrong 0 4]"

# a partition's clock pin at the middle of its edge, the top's over the east column that holds its registers
lassign [side_of [$block findBTerm clk]] side layer along
if {$level eq "exu_top"} {
  set column_lx [um [[[$block findInst u_exec] getBBox] xMin]]
  set clock_ok [expr {$along >= $column_lx && $along <= [um [[$block getDieArea] xMax]]}]
} else {
  set middle [expr {([um [[$block getDieArea] xMin]] + [um [[$block getDieArea] xMax]]) / 2.0}]
  set clock_ok [expr {abs($along - $middle) < 1.0}]
}
verdict "clock pin" $clock_ok "$side $layer at $along"

# scan chains from scan_in to scan_out through every scan flop once
set flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}

# scan inputs and ports that a net reaches, through the buffers and inverters (clock inverters too) that repair added
proc scan_loads {net} {
  set inputs {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin eq "SI"} {
        lappend inputs $iterm
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $inputs $ports]
}

set chained 0
set chains 0
set first_port [expr {$level eq "exu_top" ? 10 : 0}]
for {set chain $first_port} {$chain < $first_port + $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $flops} {
    lassign [scan_loads $net] inputs ports
    set net "NULL"
    if {[llength $inputs] > 0} {
      set net [[[[lindex $inputs 0] getInst] findITerm QN] getNet]
      incr length
    } elseif {"scan_out\[$chain\]" in $ports} {
      set ended 1
    }
  }
  verdict "scan chain $chain" [expr {$ended && $length > 0}] "$length flops, ends at scan_out\[$chain\]: $ended"
  incr chained $length
  incr chains $ended
}
verdict "scan coverage" [expr {$chained == $flops && $chains == $scan_chains}] "$chained of $flops flops in $chains chains"

puts "check_floorplan $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
