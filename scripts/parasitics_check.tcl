# every driver that the parasitics leave out must drive nothing, and none may be partly annotated. the
# drivers left out are the unused outputs of full adders and spares and the unread input ports.
proc check_annotation {} {
  set text [sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }]
  set section ""
  set loaded 0
  set unannotated 0
  set partial -1
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set unannotated $count
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial $count
      set section partial
    } elseif {$line ne "" && $section eq "unannotated"} {
      if {[get_pins -quiet $line] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $line]]
      } elseif {[get_ports -quiet $line] ne ""} {
        set net [get_nets -quiet $line]
      } else {
        puts "FAIL: unannotated driver $line is neither a pin nor a port"
        incr loaded
        continue
      }
      if {$net ne "" && $net ne "NULL" && ([get_pins -quiet -of_objects $net -filter "direction == input"] ne ""
                         || [get_ports -quiet -filter "direction == output" [get_full_name $net]] ne "")} {
        puts "FAIL: unannotated driver $line has loads"
        incr loaded
      }
    }
  }
  if {$partial != 0 || $loaded} {
    puts "FAIL: parasitics: $unannotated unannotated drivers, $loaded with loads, $partial partially unannotated"
    return 0
  }
  puts "parasitics: $unannotated unannotated drivers, none with loads, none partially unannotated"
  return 1
}
