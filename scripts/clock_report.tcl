source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/libraries.tcl
source [file dirname [info script]]/grade.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc constraints/[constraints_name $level $mode $grade].sdc
read_def $build_dir/final/$level.def
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$level.spef

# the sdc's own limit on clock paths, if it sets one
set limit {}
foreach line [split [read [open $sdc]] "\n"] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $line -> value]} {
    set limit $value
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]

  # insertion and skew at the registers
  set late {}
  set early {}
  set register_slew 0.0
  foreach pin [all_registers -clock $name -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lappend late $arrival
    lappend early [get_property $pin arrival_min_rise]
    set register_slew [expr {max($register_slew, [get_property $pin slew_max])}]
  }
  if {[llength $late] == 0} {
    puts "clock $level $mode $corner $name: no register is clocked"
    continue
  }
  set insertion_min [tcl::mathfunc::min {*}$late]
  set insertion_max [tcl::mathfunc::max {*}$late]
  puts [format "clock %s %s %s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps (early %.1f), register clock-pin slew %.1f ps" \
    $level $mode $corner $name [llength $late] $insertion_min $insertion_max \
    [expr {$insertion_max - $insertion_min}] [tcl::mathfunc::min {*}$early] $register_slew]
}

# clock pins of srams and partitions, whose own latency lies inside them
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    puts [format "  macro clock pin %s: arrival %s ps, slew %s ps" [get_full_name $pin] \
      [format %.1f [get_property $pin arrival_max_rise]] [format %.1f [get_property $pin slew_max]]]
  }
}

# slew at every pin of every clock net: buffers, gates, muxes and clock pins
set worst 0.0
set worst_pin {}
set count 0
set over {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
}
set limit_text [expr {$limit eq "" ? "no limit in the sdc" : "limit $limit ps"}]
puts [format "clock slew %s %s %s: %d pins, worst %.1f ps at %s, %s" $level $mode $corner $count $worst $worst_pin $limit_text]
foreach entry $over {
  puts "FAIL: clock slew $entry ps"
}
if {$count == 0} {
  puts "FAIL: no clock net found"
  exit 1
}
exit [expr {[llength $over] > 0}]
