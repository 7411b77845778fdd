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
set die [$block getDieArea]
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

# side of every pin shape. a signal pin must touch exactly one die edge. a supply strap that reaches half
# way across the die or more is taken from above, so it is an area pin wherever it ends.
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set use [string tolower [$bterm getSigType]]
  set direction [string tolower [$bterm getIoType]]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$shapes eq {}} {
    fault "$name has no shape and so no side"
    continue
  }

  # the grid repeats the end of a strap as a pin of its own, which adds nothing to the strap
  set kept {}
  foreach shape $shapes {
    lassign $shape layer lx ly ux uy
    set inside 0
    foreach other $shapes {
      lassign $other other_layer other_lx other_ly other_ux other_uy
      if {$other ne $shape && $other_layer eq $layer && $other_lx <= $lx && $other_ly <= $ly &&
          $other_ux >= $ux && $other_uy >= $uy} {
        set inside 1
      }
    }
    if {!$inside && $shape ni $kept} {
      lappend kept $shape
    }
  }

  foreach shape $kept {
    lassign $shape layer lx ly ux uy
    set x [expr {($lx + $ux) / 2.0}]
    set y [expr {($ly + $uy) / 2.0}]
    set place "$layer at [um $x] [um $y]"
    if {$lx < [$die xMin] || $ux > [$die xMax] || $ly < [$die yMin] || $uy > [$die yMax]} {
      fault "$name is outside the die ($place)"
      continue
    }

    set edges {}
    if {$ly == [$die yMin]} { lappend edges south }
    if {$uy == [$die yMax]} { lappend edges north }
    if {$lx == [$die xMin]} { lappend edges west }
    if {$ux == [$die xMax]} { lappend edges east }

    set strap [expr {$use in {power ground} && ($ux - $lx > [$die dx] / 2 || $uy - $ly > [$die dy] / 2)}]
    if {[llength $edges] == 1 && !$strap} {
      set side [lindex $edges 0]
    } elseif {$use in {power ground}} {
      set side top
    } elseif {$edges eq {}} {
      fault "$name is not on an edge ($place)"
      continue
    } else {
      fault "$name touches more than one edge, [join $edges { and }] ($place)"
      continue
    }

    # width along the side, length into the die. an area pin gives its narrow side as the width.
    set width [expr {$side in {north south} ? $ux - $lx : $uy - $ly}]
    set length [expr {$side in {north south} ? $uy - $ly : $ux - $lx}]
    if {$side eq "top"} {
      set width [expr {min($ux - $lx, $uy - $ly)}]
      set length [expr {max($ux - $lx, $uy - $ly)}]
    }

    # south to north on the east and west edges, west to east elsewhere
    set key [expr {$side in {east west} ? $y : $x}]
    set second [expr {$side in {east west} ? $x : $y}]
    lappend rows [list $side $key $second $layer $name $direction $use $x $y $width $length]
  }
}

if {$failed} {
  puts "pin_order $level: FAIL, [expr {$failed == 1 ? "1 finding" : "$failed findings"}]"
  exit 1
}

# order along each side
set file [open $::env(PIN_ORDER).new w]
puts $file "pin,direction,use,side,order,layer,x_um,y_um,width_um,length_um"
set count [dict create]
foreach index {4 3 2 1 0} type {-dictionary -ascii -real -real -ascii} {
  set rows [lsort $type -index $index $rows]
}
foreach row $rows {
  lassign $row side key second layer name direction use x y width length
  dict incr count $side
  puts $file [join [list $name $direction $use $side [dict get $count $side] $layer [um $x] [um $y] [um $width] [um $length]] ,]
}
close $file
file rename -force $::env(PIN_ORDER).new $::env(PIN_ORDER)

set sides {}
dict for {side number} $count {
  lappend sides "$side $number"
}
puts "pin_order $level: pass, [llength [$block getBTerms]] pins in [llength $rows] shapes ([join $sides {, }]) in $::env(PIN_ORDER)"
