proc scan_ports {} {
  global level
  if {$level eq "exu_top"} {
    return {{scan_in[10]} {scan_out[10]} {scan_in[11]} {scan_out[11]}}
  }
  return {{scan_in[0]} {scan_out[0]} {scan_in[1]} {scan_out[1]}}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# swap every DFFHQN for the SDFH of the same drive and threshold, which also has QN only
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
      if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        error "$master ([$inst getName]) has no scan flop of the same function"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach pin {D CLK QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr replaced
  }
  puts "scan: $replaced flops replaced"
}

# order the flops of a chain in rows of a few cell heights, west to east and back
proc snake_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# stitch the chains by location, west half and east half, after a first global placement
proc scan_stitch {} {
  global scan_chains scan_buffer timed_placement_options
  set keep_placement_netlist [expr {[lsearch -exact $timed_placement_options -keep_resize_below_overflow] >= 0}]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [scan_flops]]
  set count [llength $flops]
  if {$count < $scan_chains} {
    error "scan: $count flops for $scan_chains chains"
  }
  set per_chain [expr {($count + $scan_chains - 1) / $scan_chains}]
  set band [expr {int(5.4 * $units)}]

  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [snake_order $members $band]
  }

  foreach chain $chains {scan_in scan_out} [scan_ports] {
    set previous [port_net $scan_in]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }

    # the tie that holds the output low in the netlist is replaced by the chain
    set out_term [$block findBTerm $scan_out]
    set tied [$out_term getNet]
    if {$tied ne "NULL"} {
      $out_term disconnect
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
          odb::dbInst_destroy $driver
        }
      }

      # synthesis puts a buffer between the tie and the port. the timed placement takes such a buffer out
      # once it drives nothing, but where it keeps the netlist as it is, the buffer would stay on the port's
      # old net, which the netlist then writes as a second driver of the port
      if {$keep_placement_netlist && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        set input [$driver findITerm A]
        if {[string match BUF* [[$driver getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
          set tie_net [$input getNet]
          odb::dbInst_destroy $driver
          foreach iterm [$tie_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
              odb::dbInst_destroy [$iterm getInst]
            }
          }
          if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
          }
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $out_term connect $previous
    puts "scan: chain $scan_in to $scan_out, [llength $chain] flops"
  }

  # scan enable tree, one buffer for every 32 flops along the chains
  set enable [port_net scan_en]
  set group 0
  foreach chain $chains {
    for {set first 0} {$first < [llength $chain]} {incr first 32} {
      set members [lrange $chain $first [expr {$first + 31}]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] "scan_en_buffer_$group"]
      set leaf [odb::dbNet_create $block "scan_en_leaf_$group"]
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        set select [$inst findITerm SE]
        $select disconnect
        $select connect $leaf
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $enable
      [$buffer findITerm Y] connect $leaf
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr group
    }
  }
  puts "scan: $group scan enable buffers"
}
