source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/grade.tcl

# the mean clock arrival leaves out the srams and partitions, which it finds as blocks in the database,
# so the script runs in openroad and not in plain sta
if {[info commands ord::get_db] eq ""} {
  puts "FAIL: no database to tell macros from registers, run this script in openroad"
  exit 1
}
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/$sram_master.lef
if {$level eq "exu_top"} {
  foreach part {exu_thread exu_exec} {
    read_lef $::env(PART_DIR)/$part/final/$part.lef
  }
}

# libraries of this corner
set mode $::env(MODE)
set corner $::env(CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${code}_nldm_2*.lib.gz \
                         $::env(GATE_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${code}_nldm_2*.lib] {
    read_liberty $library
  }
}
read_liberty $::env(SRAM_VIEW)
if {$level eq "exu_top"} {
  foreach part {exu_thread exu_exec} {
    read_liberty $::env(PART_DIR)/$part/final/${part}_$corner.lib
  }
}

# parasitics come before the constraints, since the sdc picks its reference pins from the clock arrivals
read_verilog $build_dir/final/$level.v
link_design $level
read_spef $::env(SPEF)
set ::clock_tree_built 1
set sdc constraints/[constraints_name $level $mode $grade].sdc
read_sdc $sdc
set_propagated_clock [all_clocks]

# port names, with a whole bus as name[*]
proc port_list {ports} {
  set names {}
  set bits {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      if {![dict exists $bits $bus]} {
        lappend names $bus\[*\]
      }
      dict lappend bits $bus $name
    } else {
      lappend names $name
    }
  }
  set words {}
  foreach name $names {
    set bus [string range $name 0 end-3]
    if {[string match {*\[\*\]} $name] && [llength [dict get $bits $bus]] != [llength [get_ports $name]]} {
      lappend words {*}[dict get $bits $bus]
    } else {
      lappend words $name
    }
  }
  return "\[get_ports {[join $words]}\]"
}

proc pin_list {pins} {
  return "\[get_pins {[join [lmap pin $pins {get_full_name $pin}]]}\]"
}

proc resolve {command} {
  set objects [uplevel #0 $command]
  if {[llength $objects] == 0} {
    puts "FAIL: $command matches nothing"
    exit 1
  }
  if {[lindex $command 0] eq "get_pins"} {
    return [pin_list $objects]
  }
  return [port_list $objects]
}

# every clock reference and port group is written out in full
set file [open $sdc]
set lines [split [string trimright [read $file]] "\n"]
close $file
set arrival {}
set groups {}
set text {}
set noted 0
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    lassign [set ::$name] -> reference_clock option pin
    if {$option ne "-reference_pin" || $reference_clock ne $clock} {
      puts "FAIL: $clock has no built tree at $corner, so [list [set ::$name]] names no register"
      exit 1
    }
    dict set arrival $name "-clock $clock -reference_pin [pin_list $pin]"
    if {!$noted} {
      lappend text "# port delays count from the clock pin of the register whose arrival is nearest the mean" \
        "# at the $corner corner, so this file serves that corner alone"
      set noted 1
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[(.*)\]\s*$} $line -> name command]} {
    dict set groups $name [resolve $command]
    continue
  }
  dict for {name words} $arrival {
    set line [string map [list "{*}\$$name" $words] $line]
  }
  dict for {name words} $groups {
    set line [regsub -all "\\\$$name\\M" $line [string map {\\ \\\\ & \\&} $words]]
  }
  foreach command [regexp -all -inline {\[(?:get_ports|get_pins|all_inputs)[^\]]*\]} $line] {
    if {[regexp {[*?]|-filter|-no_clocks} $command] && ![string match {\[get_ports \{*} $command]} {
      set line [string map [list $command [resolve [string range $command 1 end-1]]] $line]
    }
  }
  lappend text $line
}

# the clocks are propagated through the built tree
set last_clock [lindex [lsearch -all -regexp $text {^(create_clock|create_generated_clock|set_clock_uncertainty)\s}] end]
set text [linsert $text [expr {$last_clock + 1}] {set_propagated_clock [all_clocks]}]
set text [linsert $text 0 {set_units -time ps -capacitance fF} {}]

# a blank line where only the sourcing line stood is dropped with it
set text [regsub {^(set_units[^\n]*\n)\n\n} [join $text "\n"] "\\1\n"]

# a tcl word or procedure left over would need the sign-off command
set plain [regsub -all {\{[^\}]*\}} $text {}]
if {[regexp -line {\$|\{\*\}|at_mean_arrival|mean_clock_arrival|^\s*source\s} $plain found]} {
  puts "FAIL: written constraints still hold '$found'"
  exit 1
}

file mkdir [file dirname $::env(OUT)]
set file [open $::env(OUT).new w]
puts $file $text
close $file
file rename -force $::env(OUT).new $::env(OUT)
puts "handoff sdc: $level $grade MHz $mode $corner, [dict size $arrival] reference pins, written to $::env(OUT)"
dict for {name words} $arrival {
  puts "  $words"
}
