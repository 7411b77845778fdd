set grades {800 900}
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 800}]

# the func constraints of the 900 MHz grade carry it in their name. scan shift runs at 100 MHz in both
# grades, so they share the shift constraints.
proc constraints_name {level mode grade} {
  if {$grade ni $::grades} {
    puts "FAIL: no constraints for a speed grade of $grade MHz"
    exit 1
  }
  if {$mode eq "func" && $grade != 800} {
    return ${level}_${grade}_func
  }
  return ${level}_$mode
}

# the sign-off configuration of a level at a grade
proc configuration {level grade} {
  return [expr {$grade == 800 ? $level : "${level}_$grade"}]
}
