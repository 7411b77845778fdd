# a partition's pin is no point of the timing graph, so its arrival is read at the cell or port that drives
# its net at the top. that leaves the wire out and reads early, never late.
set ::env(LEVEL) exu_top
set ::env(BUILD_DIR) $::env(PART_DIR)/exu_top
source [file dirname [info script]]/../flow/settings.tcl

proc require {path} {
  if {![file readable $path]} {
    error "port_arrival_flat: $path is missing"
  }
  return $path
}

set corner $::env(CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${code}_nldm_2*.lib.gz] {
    read_liberty $library
  }
  foreach library [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_2*.lib] {
    read_liberty [require $::env(GATE_LIB_DIR)/[file tail $library]]
  }
}
read_liberty [require $lib_dir/$sram_master.lib]
foreach part {exu_thread exu_exec exu_top} {
  read_verilog [require $::env(PART_DIR)/$part/final/$part.v]
}
link_design exu_top
set ::clock_tree_built 1
read_sdc [require $::env(TOP_SDC)]
set_propagated_clock [all_clocks]
read_spef [require $::env(SPEF_exu_top)]
foreach {instance master orientation} $partitions {
  read_spef -path $instance [require $::env(SPEF_$master)]
}

# the reference pin of the partition's minimum input delays, and the clock they refer to
proc reference_of {sdc} {
  set file [open [require $sdc]]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[string match "set_input_delay *" $line] && [regexp { -min } $line]
        && [regexp {\-clock \[?(?:get_clocks )?\{?([A-Za-z_0-9]+)} $line found clock]
        && [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line found pin]} {
      return [list $clock $pin]
    }
  }
  error "port_arrival_flat: no minimum input delay with a reference pin in $sdc"
}

# the leaf output or top port that drives the net of a partition's pin
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  if {[llength $net] != 1} {
    error "port_arrival_flat: [get_full_name $pin] has no single net"
  }
  set drivers {}
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
      lappend drivers $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers $port
    }
  }
  if {[llength $drivers] != 1} {
    error "port_arrival_flat: [get_full_name $pin] has [llength $drivers] drivers at the top"
  }
  return [lindex $drivers 0]
}

proc earliest {pin} {
  set values {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF" && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {$values eq ""} {
    return NA
  }
  return [tcl::mathfunc::min {*}$values]
}

set out [open $::env(OUT) w]
puts $out "instance\tmaster\tpin\treference_ps\tarrival_ps\tinput_delay_ps\tdriver"
foreach {instance master orientation} $partitions {
  lassign [reference_of $::env(PART_SDC_$master)] clock reference
  set reference_pin [get_pins -quiet $instance/$reference]
  if {$reference_pin eq ""} {
    error "port_arrival_flat: reference pin $instance/$reference not found"
  }
  set reference_time [earliest $reference_pin]
  if {$reference_time eq "NA"} {
    error "port_arrival_flat: no clock arrival at $instance/$reference"
  }
  set count 0
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    if {$name eq "clk"} {
      continue
    }
    set arrival [earliest [driver_of $pin]]
    if {$arrival eq "NA"} {
      puts $out [format "%s\t%s\t%s\t%.2f\tNA\tNA\t%s" $instance $master $name $reference_time [get_full_name [driver_of $pin]]]
    } else {
      puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s" $instance $master $name $reference_time $arrival \
        [expr {$arrival - $reference_time}] [get_full_name [driver_of $pin]]]
    }
    incr count
  }
  if {$count == 0} {
    error "port_arrival_flat: no input pins of $instance"
  }
}
close $out
puts "port_arrival_flat: done"
