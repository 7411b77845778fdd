# the same file runs each timing session in sta and drives them from tclsh
if {[info commands read_liberty] ne ""} {
  set level $::env(LEVEL)
  set corner $::env(CORNER)
  set handoff $::env(HANDOFF)

  # the project's own constraints need the database to leave the macros out of the mean clock arrival
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  if {[info commands ord::get_db] ne ""} {
    foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_32x46} {
      read_lef $platform_dir/lef/$lef.lef
    }
    if {$level eq "exu_top"} {
      foreach part {exu_thread exu_exec} {
        read_lef $handoff/$part/$part.lef
      }
    }
  }

  set code [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach library [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${code}_nldm_2*.lib.gz \
                           $::env(GATE_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${code}_nldm_2*.lib] {
      read_liberty $library
    }
  }
  read_liberty $lib_dir/fakeregfile_32x46.lib
  if {$level eq "exu_top"} {
    foreach part {exu_thread exu_exec} {
      read_liberty $handoff/$part/${part}_$corner.lib
    }
  }

  read_verilog $handoff/$level/$level.v
  link_design $level
  read_spef $handoff/$level/$level.spef

  # the project's own constraints take their reference pins from the tree
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  foreach side {max min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set role [string map {" " _} [$end check_role]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
        dict set worst $role $slack
      }
    }
    dict for {role slack} $worst {
      puts [format "figure %s %.3f" $role $slack]
    }
  }
  exit
}

package require json
source [file dirname [info script]]/grade.tcl

set root [pwd]
set script [file normalize [info script]]
set handoff $::env(HANDOFF)
set log_dir $::env(LOG_DIR)
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : {exu_thread exu_exec exu_top}}]
set checked_grades [expr {[info exists ::env(GRADES)] ? $::env(GRADES) : $grades}]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : {func shift}}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow typical fast}}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set jobs [expr {[info exists ::env(JOBS)] ? $::env(JOBS) : 4}]
set sta [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set kinds {setup output_setup hold output_hold}
file mkdir $log_dir

set failures 0
proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

# the grades, modes and corners that are checked. shift mode has one set of constraints for both grades,
# so it is checked with the 800 MHz grade alone.
set runs {}
foreach grade $checked_grades {
  foreach mode $modes {
    if {$mode eq "shift" && $grade != 800} {
      continue
    }
    foreach corner $corners {
      lappend runs [list $grade $mode $corner]
    }
  }
}
if {![llength $runs]} {
  fail "no grade and mode to check among grades $checked_grades and modes $modes"
}

# sessions: hand-off constraints in plain sta, and the project's own in openroad for reference
set queue {}
foreach level $levels {
  set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$handoff/$level"}]
  foreach run $runs {
    lassign $run grade mode corner
    set name [constraints_name $level $mode $grade]
    lappend queue [list $level $grade $mode $corner handoff $sdc_dir/${name}_$corner.sdc]
    lappend queue [list $level $grade $mode $corner own constraints/$name.sdc]
  }
}

# library noise and the fill and tap cells, which have no timing view, are the only warnings allowed
proc session_done {channel key log} {
  append ::output($key) [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set status [catch {close $channel} message]
  set file [open $log w]
  puts -nonewline $file $::output($key)
  close $file
  foreach line [split $::output($key) "\n"] {
    if {[regexp {^figure (\S+) (\S+)$} $line -> kind value]} {
      dict set ::figures {*}$key $kind $value
    } elseif {[regexp {^(Error|\[ERROR)} $line] || ([regexp {^(Warning|\[WARNING)} $line] &&
              ![regexp {^(Warning |\[WARNING STA-)1212|^Warning 198: .* module (FILLER|DECAP|TAPCELL)\S* not found|^\[WARNING ORD-2011\] LEF master (FILLER|DECAP|TAPCELL)\S* has no liberty} $line])} {
      fail "[join $key] session: $line"
    }
  }
  if {$status} {
    fail "[join $key] session ended with an error, see $log"
  }
  incr ::running -1
  set ::changed 1
}

set figures {}
set running 0
while {[llength $queue] || $running} {
  while {[llength $queue] && $running < $jobs} {
    set queue [lassign $queue job]
    lassign $job level grade mode corner kind sdc
    set key [list $level $grade $mode $corner $kind]
    set output($key) ""
    set missing {}
    foreach file [list $sdc $handoff/$level/$level.v $handoff/$level/$level.spef] {
      if {![file exists $file]} {
        lappend missing $file
      }
    }
    if {[llength $missing]} {
      fail "[join $key]: [join $missing {, }] missing"
      continue
    }
    set ::env(LEVEL) $level
    set ::env(CORNER) $corner
    set ::env(SDC) $sdc
    if {$kind eq "handoff"} {
      set command [list {*}$sta -no_init -exit $script]
    } else {
      set command [list {*}$openroad -no_init -no_splash -exit $script]
    }
    set channel [open "|$command 2>@1" r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list session_done $channel $key $log_dir/[join $key _].log]
    incr running
  }
  if {$running} {
    vwait ::changed
  }
}

# sign-off figures of each grade, from a run on this layout only
set signoff {}
foreach level $levels {
  foreach grade [lsort -unique [lmap run $runs {lindex $run 0}]] {
    set report $signoff_dir/[configuration $level $grade].whole/report.json
    if {![file exists $report]} {
      fail "$level $grade: $report is missing"
      continue
    }
    set file [open $report]
    set data [json::json2dict [read $file]]
    close $file
    dict for {input digest} [dict get $data inputs] {
      if {[string match */final/$level.def $input]} {
        set current [lindex [exec sha256sum $input] 0]
        if {$current ne $digest} {
          fail "$level $grade: $report was made on another layout than $input"
        }
      }
    }
    foreach check [dict values [dict get $data checks]] {
      foreach item [dict get $check items] {
        if {[regexp {^(setup|hold|output_setup|output_hold)/(\w+)/(SS|TT|FF)$} [dict get $item name] -> kind mode code] &&
            [regexp {^(-?[0-9.eE+-]+) ns} [dict get $item text] -> value]} {
          set corner [dict get {SS slow TT typical FF fast} $code]
          dict set signoff $level $grade $mode $corner $kind [expr {$value * 1000.0}]
        }
      }
    }
  }
}

puts [format "%-10s %-5s %-5s %-7s %-12s %9s %9s %9s" level grade mode corner figure hand-off "own sdc" sign-off]
foreach level $levels {
  foreach run $runs {
    lassign $run grade mode corner
    foreach kind $kinds {
      set row {}
      foreach source {handoff own signoff} {
        set table [expr {$source eq "signoff" ? $signoff : $figures}]
        set path [expr {$source eq "signoff" ? [list $level $grade $mode $corner $kind] :
                        [list $level $grade $mode $corner $source $kind]}]
        lappend row [expr {[dict exists $table {*}$path] ? [dict get $table {*}$path] : ""}]
      }
      lassign $row handoff_value own_value signoff_value
      puts [format "%-10s %-5s %-5s %-7s %-12s %9s %9s %9s" $level $grade $mode $corner $kind \
        {*}[lmap value $row {expr {$value eq "" ? "-" : [format %.2f $value]}}]]
      if {$handoff_value eq ""} {
        fail "$level $grade $mode $corner $kind: no figure from the hand-off session"
        continue
      }
      foreach {name value} [list "own sdc" $own_value "sign-off" $signoff_value] {
        if {$value eq ""} {
          fail "$level $grade $mode $corner $kind: no $name figure"
        } elseif {abs($handoff_value - $value) > 1.0} {
          fail [format "%s %s %s %s %s: hand-off %.2f ps, %s %.2f ps" $level $grade $mode $corner $kind \
            $handoff_value $name $value]
        }
      }
    }
  }
}

if {$failures} {
  puts "handoff sdc check: FAIL, $failures differences or faults"
  exit 1
}
puts "handoff sdc check: pass, every figure within 1 ps of sign-off and of the project's own constraints"
