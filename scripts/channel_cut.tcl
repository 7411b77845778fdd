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

# the stretch of the horizontal channel in front of the pins of u_thread1 and u_thread3, with 0.6 um over
# each thread's edge, as the router drew the box that it could not route out of
set north [[$block findInst u_thread1] getBBox]
set south [[$block findInst u_thread3] getBBox]
set pins_lx {}
foreach iterm [[$block findInst u_thread1] getITerms] {
  if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    lappend pins_lx $x
  }
}
if {$pins_lx eq {}} {
  puts "FAIL: u_thread1 has no connected signal pin"
  exit 1
}
set margin [expr {round(0.6 * $units)}]
set box_lx [tcl::mathfunc::min {*}$pins_lx]
set box_ux [tcl::mathfunc::max {*}$pins_lx]
set box_ly [expr {[$south yMax] - $margin}]
set box_uy [expr {[$north yMin] + $margin}]

proc inside {x y} {
  global box_lx box_ux box_ly box_uy
  return [expr {$x >= $box_lx && $x <= $box_ux && $y >= $box_ly && $y <= $box_uy}]
}

# a net crosses the stretch's edge when it has a pin inside and one outside
set crossing 0
set by_kind [dict create partition 0 cell 0 both 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set in_partition 0
  set in_cell 0
  set outside 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {[inside $x $y]} {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set in_partition 1
      } else {
        set in_cell 1
      }
    } else {
      set outside 1
    }
  }
  foreach bterm [$net getBTerms] {
    set outside 1
  }
  if {($in_partition || $in_cell) && $outside} {
    incr crossing
    dict incr by_kind [expr {$in_partition && $in_cell ? "both" : ($in_partition ? "partition" : "cell")}]
  }
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match {*FILL*} [$master getName]] || [string match {*DECAP*} [$master getName]]
      || [string match {TAP*} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[inside [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    incr cells
  }
}

puts [format "channel cut: box %.1f %.1f to %.1f %.1f um, %d cells inside, %d nets cross its edge (%d from partition pins only, %d from cells only, %d from both)" \
  [expr {double($box_lx) / $units}] [expr {double($box_ly) / $units}] [expr {double($box_ux) / $units}] \
  [expr {double($box_uy) / $units}] $cells $crossing [dict get $by_kind partition] [dict get $by_kind cell] \
  [dict get $by_kind both]]
