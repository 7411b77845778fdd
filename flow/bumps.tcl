# run alone by make to write the map and the feed points, or sourced by the power grid
if {![info exists die_size]} {
  set ::env(LEVEL) exu_top
  source [file dirname [info script]]/settings.tcl
}
lassign $die_size die_width die_height
set center_x [expr {$die_width / 2.0}]
set center_y [expr {$die_height / 2.0}]

# each rail on a square array at the bump pitch, the rails offset by half a pitch in x
set bumps {}
set half_columns [expr {int(floor(($center_x - $bump_width / 2.0) / ($bump_pitch / 2.0)))}]
set half_rows [expr {int(floor(($center_y - $bump_width / 2.0) / $bump_pitch))}]
for {set column -$half_columns} {$column <= $half_columns} {incr column} {
  set net [lindex {VDD VSS} [expr {abs($column) % 2}]]
  set x [expr {$center_x + $column * $bump_pitch / 2.0}]
  for {set row -$half_rows} {$row <= $half_rows} {incr row} {
    lappend bumps [list $net $x [expr {$center_y + $row * $bump_pitch}]]
  }
}

# M9 straps across the die, the rails alternating as on M8. the grid drops one of two straps of a rail
# that stand closer than a strap of the other rail would.
set m9_straps {}
set strap_pitch [expr {$top_strap_width + $top_strap_spacing}]
set rail 0
for {set x [expr {$top_strap_spacing + $top_strap_width / 2.0}]} \
    {$x + $top_strap_width / 2.0 + $top_strap_spacing <= $die_width} {set x [expr {$x + $strap_pitch}]} {
  lappend m9_straps [list [lindex {VDD VSS} [expr {$rail % 2}]] [format %.3f $x]]
  incr rail
}

# feed points: every 2 um along each strap of the pad's rail that lies wholly under the pad
set feed_points [dict create VDD {} VSS {}]
foreach bump $bumps {
  lassign $bump net bump_x bump_y
  foreach strap $m9_straps {
    lassign $strap strap_net x
    if {$strap_net ne $net || abs($x - $bump_x) + $top_strap_width / 2.0 > $bump_width / 2.0} {
      continue
    }
    for {set y [expr {$bump_y - $bump_width / 2.0 + 1.0}]} {$y < $bump_y + $bump_width / 2.0} {set y [expr {$y + 2.0}]} {
      dict lappend feed_points $net [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
}

if {[info exists ::env(BUMP_MAP)]} {
  set map [open $::env(BUMP_MAP).csv w]
  puts $map "rail,x_um,y_um,pad_um"
  foreach bump [lsort -index 2 -real [lsort -index 1 -real $bumps]] {
    puts $map [format "%s,%.3f,%.3f,%.1f" {*}$bump $bump_width]
  }
  close $map

  set toml [open $::env(BUMP_MAP).toml w]
  puts $toml "# written by flow/bumps.tcl: the straps under each bump's pad of $bump_width um"
  puts $toml {[power]}
  foreach net {VDD VSS} {
    puts $toml "sources.$net = \[[join [dict get $feed_points $net] {, }]\]"
  }
  close $toml
  puts [format "bumps: %d VDD and %d VSS at %.1f um, %d M9 straps" \
    [llength [lsearch -all -index 0 $bumps VDD]] [llength [lsearch -all -index 0 $bumps VSS]] $bump_pitch [llength $m9_straps]]
}
