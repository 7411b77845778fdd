source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/libraries.tcl

set out $::env(OUT)
file mkdir $out
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$signal_wire_layers ne ""} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_wire_rc -clock -layer $clock_layer
# ESTIMATE_FROM_RULES, where given, overrides the level's setting, to read a stage as either flow had it
if {[info exists ::env(ESTIMATE_FROM_RULES)]} {
  set estimate_from_rules $::env(ESTIMATE_FROM_RULES)
}
if {[info exists estimate_from_rules] && $estimate_from_rules} {
  estimate_from_rules $extraction_rules
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set parasitics $::env(PARASITICS)
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_routing_layers -signal $signal_layers -clock $clock_route_layers
    foreach {layer adjustment} $layer_adjustments {
      if {[string range $layer 1 end] <= [string range $top_layer 1 end]} {
        set_global_routing_layer_adjustment $layer $adjustment
      }
    }
    global_route
    estimate_parasitics -global_routing
  }
  default {
    read_spef $parasitics
  }
}

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {none {}}
}

# registers behind the axi clock gate: the clock net traced back through the tree's buffers
proc axi_clocked {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind ne "iterm"} {
      return 0
    }
    set driver [$object getInst]
    if {[string match *u_axi_clock_gate* [$driver getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# registers behind a clock gate of the partition: the clock net traced back through the tree's buffers
proc gate_clocked {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind ne "iterm"} {
      return 0
    }
    set driver [$object getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc end_class {kind object origin} {
  global level sram_master
  if {$level ne "exu_top"} {
    return [partition_end_class $kind $object $origin]
  }
  if {$kind eq "port"} {
    return "top output port"
  }
  set inst [$object getInst]
  set pin [[$object getMTerm] getName]
  set master [$inst getMaster]
  set from_partition [string match "partition *" $origin]
  if {[$master isBlock]} {
    if {[string match scan_in* $pin]} {
      return "scan-in of a chain hop"
    }
    if {$from_partition} {
      return "partition input from another partition"
    }
    if {[string match "top input *" $origin]} {
      return "partition input from a top input port"
    }
    return "partition input from the top's logic"
  }
  set name [$master getName]
  if {![regexp {^(SDF|DFF|ASYNC)} $name]} {
    error "hold_ends: end [$inst getName]/$pin of master $name is of no class"
  }
  if {$pin eq "SI"} {
    return "scan-in of a chain hop"
  }
  if {[string match u_clock_reset* [$inst getName]]} {
    return "reset pipeline"
  }
  if {[axi_clocked $inst]} {
    return "AXI domain"
  }
  if {$from_partition} {
    return "top register fed from a partition output"
  }
  return "other top register"
}

proc partition_end_class {kind object origin} {
  global sram_master
  if {$kind eq "port"} {
    return "partition output port"
  }
  set inst [$object getInst]
  set pin [[$object getMTerm] getName]
  set name [[$inst getMaster] getName]
  if {$name eq $sram_master} {
    regsub {\[.*} $pin {} bus
    return "SRAM $bus"
  }
  if {![regexp {^(SDF|DFF|ASYNC)} $name]} {
    error "hold_ends: end [$inst getName]/$pin of master $name is of no class"
  }
  if {$pin eq "SI"} {
    return "scan-in of a chain hop"
  }
  if {$pin eq "SE"} {
    return "scan enable"
  }
  if {[string match "input port *" $origin]} {
    return "register fed from an input port"
  }
  if {[gate_clocked $inst]} {
    return "register behind a clock gate"
  }
  return "other register"
}

# the srams that a net reaches through buffers, the hold buffers among them
proc srams_reached {net {depth 0}} {
  global sram_master
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[srams_reached [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc ps {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
    return NA
  }
  return [format %.2f [expr {$value * 1e12}]]
}

# the end that a hold buffer pads is the end of the worst hold path through its output, and the path's
# start is the origin of the data
set ends {}
set untimed 0
set buffers [open $out/buffers.tsv w]
puts $buffers "buffer\tmaster\tarea_um2\tend\tsrams"
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set path_ends [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  # in the shift mode a buffer on a functional path alone has none; it is listed without an end, and the
  # tables take each buffer's end from a view of the flow's own constraints, which time every path
  if {[llength $path_ends] != 1} {
    puts $buffers [format "%s\t%s\t%.4f\t-\t0" [$inst getName] [[$inst getMaster] getName] [area $inst]]
    incr untimed
    continue
  }
  set path_end [lindex $path_ends 0]
  set end [get_full_name [[$path_end path] pin]]
  if {![dict exists $ends $end]} {
    dict set ends $end $path_end
  }
  set srams 0
  set out_net [[output_iterm $inst] getNet]
  if {$level ne "exu_top" && $out_net ne "NULL"} {
    set srams [llength [srams_reached $out_net]]
  }
  puts $buffers [format "%s\t%s\t%.4f\t%s\t%d" [$inst getName] [[$inst getMaster] getName] [area $inst] $end $srams]
}
close $buffers

# the class of an end, from its pin and the start of its worst hold path
proc start_origin {pin} {
  global level sram_master
  if {[get_property $pin is_port]} {
    if {$level ne "exu_top"} {
      return "input port [get_full_name $pin]"
    }
    return "top input [get_full_name $pin]"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {$master eq $sram_master} {
    return "sram"
  }
  if {[[$inst getMaster] isBlock]} {
    return "partition [$inst getName]"
  }
  if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
    return [expr {$level eq "exu_top" ? "top register" : "register"}]
  }
  return [expr {$level eq "exu_top" ? "top logic" : "logic"}]
}

set file [open $out/ends.tsv w]
puts $file "end\tclass\tstart\torigin\tslack_ps\tpadding_ps\tlaunch_clock_ps\tcapture_clock_ps\thold_buffers\thold_ps"
foreach name [lsort [dict keys $ends]] {
  set path_end [dict get $ends $name]
  set pin [[$path_end path] pin]
  foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set path_end $path
  }
  set start [get_property $path_end startpoint]
  set origin [start_origin $start]
  if {[get_property $pin is_port]} {
    set class [end_class port {} $origin]
  } else {
    set db_pin [sta::sta_to_db_pin $pin]
    set class [end_class iterm $db_pin $origin]
  }
  # the padding is the delay from the input of the first hold buffer on the path to the pin after the
  # last: their cells and the wires behind them
  set points [get_property $path_end points]
  set padding 0.0
  set on_path 0
  set previous {}
  foreach point $points {
    set arrival [get_property $point arrival]
    if {$previous ne {}} {
      lassign $previous previous_pin previous_arrival
      if {[regexp {^hold[0-9]+/} $previous_pin]} {
        set padding [expr {$padding + $arrival - $previous_arrival}]
        if {[regexp {/Y$} $previous_pin]} {
          incr on_path
        }
      }
    }
    set previous [list [get_full_name [get_property $point pin]] $arrival]
  }
  set launch [format %.2f [get_property [lindex $points 0] arrival]]
  # the hold time that the end's own check asks, where it is a register's or an sram's pin
  set required NA
  if {![get_property $pin is_port]} {
    set required [ps [$path_end margin]]
  }
  puts $file [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s\t%s\t%d\t%s" $name $class [get_full_name $start] $origin \
    [ps [$path_end slack]] $padding $launch [ps [$path_end target_clk_arrival]] $on_path $required]
}
close $file
puts "hold_ends: [llength [dict keys $ends]] ends of the hold buffers written to $out, $untimed buffers without a hold path"
