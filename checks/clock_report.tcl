# ==============================================================================
# clock_report.tcl : clock insertion and skew per mode and corner
# ==============================================================================
set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# openroad passes no arguments to a script, so the inputs are CLOCK_*
# variables of the environment, with paths from the project's root.
set odb_file     [setting CLOCK_ODB     build/flow/results/sky130hd/ashtarak_ctx/base/6_final.odb]
set spef_ss      [setting CLOCK_SPEF_SS build/signoff/ashtarak_ctx/parasitics/ss_100C_1v60.spef]
set spef_ff      [setting CLOCK_SPEF_FF build/signoff/ashtarak_ctx/parasitics/ff_n40C_1v95.spef]
set out_dir      [setting CLOCK_OUT     build/checks/clock_report]
set jobs         [setting CLOCK_JOBS    3]
set timeout      [setting CLOCK_TIMEOUT 1200]

# Tcl files sourced on the database before the parasitics are read, for a
# change held in memory only
set source_files [setting CLOCK_SOURCE  {}]

set spef_files [dict create ss $spef_ss ff $spef_ff]

set kit_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views    build/flow/views
set sram     sky130_sram_2kbyte_1rw1r_32x512_8
set liberty  [dict create \
  ss [list $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib $views/${sram}_TT_1p8V_25C.lib] \
  ff [list $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $views/${sram}_TT_1p8V_25C_fast.lib]]

set modes   {func shift capture}
set domains {core u_core_occ/* 1 link u_link_occ/* 1 axi u_axi_clock_mux/* 0}

set insertion_limit  3.5
set skew_limit       0.6
set annotation_limit 99.0

# ==============================================================================
# Session: one corner and one mode
# ==============================================================================
# Each mode gets a session of its own, because an SDC cannot be dropped
# from a session, and the mean-arrival helper that the SDC sources fails
# when a second mode is defined beside the first.

# A domain's sinks are the clock pins reached from its mux output through
# buffers, inverters, delay cells and clock gates. The OCC flops hang on the
# pin clock ahead of the mux and belong to no tree. Other cells on a tree
# net are counted as stops.
proc tree_sinks {root} {
  set sinks {}
  set stops 0
  set nets [list [[$root findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal] && ![$term isClocked]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[regexp {__(clk)?(buf|inv|dlygate|dlybuf)} $master] || ([string match *dlclkp* $master] && $pin eq "CLK")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[$term isClocked] || [[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/$pin"
      } elseif {![string match *__diode* $master]} {
        incr stops
      }
    }
  }
  return [list $sinks $stops]
}

proc domain_mux {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no clock mux matches $pattern"
}

# Latest arrival of a rising source edge at the pin, in ns, and its clock.
# It carries the SDC's 5% late derate, as every timing budget does.
proc arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set latest ""
  set clock ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> source]} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $source] time rise]) * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
        set clock $source
      }
    }
    $paths finish
  }
  return [list $latest $clock]
}

# Share of the nets with a driver and a load that the SPEF annotates fully
proc annotation {} {
  set block [ord::get_db_block]
  set loaded [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set drivers 0
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        incr drivers
      } elseif {[$term isInputSignal]} {
        incr loads
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers && $loads} {
      dict set loaded [$net getName] 1
    }
  }
  if {![dict size $loaded]} {
    error "no net with a driver and a load"
  }

  # Drivers of dangling nets (dummy clock loads, unused SRAM outputs) are
  # listed too, and are left out.
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing 0
  set section ""
  set expected 0
  set listed 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      incr expected $count
      continue
    }
    # A partly annotated driver is followed by its missing pins, indented
    set name [string trim $line]
    if {$name eq "" || [string match "  *" $line]} {
      continue
    }
    if {$section eq ""} {
      error "parasitic annotation report not understood: $line"
    }
    incr listed
    set pin [sta::find_pin $name]
    set term NULL
    if {$pin ne "NULL"} {
      set term [sta::sta_to_db_pin $pin]
    }
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
      error "unannotated driver $name not found in the database"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [dict exists $loaded [$net getName]]} {
      incr missing
    }
  }
  if {$section eq "" || $listed != $expected} {
    error "parasitic annotation report lists $listed of $expected drivers"
  }
  set total [dict size $loaded]
  return [list $total $missing [expr {100.0 * ($total - $missing) / $total}]]
}

proc session {corner mode} {
  global odb_file spef_files source_files out_dir liberty domains annotation_limit

  read_db $odb_file
  foreach file [dict get $liberty $corner] {
    read_liberty $file
  }
  foreach file $source_files {
    source $file
  }

  set spef [dict get $spef_files $corner]
  if {![file readable $spef]} {
    error "SPEF $spef not readable"
  }
  read_spef $spef
  lassign [annotation] loaded missing share
  set rows [list [list annotation $corner $mode $loaded $missing $share]]
  if {$share < $annotation_limit} {
    error [format "SPEF %s annotates %.2f %% of %d nets, under %.0f %%" $spef $share $loaded $annotation_limit]
  }

  set ::clock_tree_built 1
  read_sdc constraints/ashtarak_ctx_$mode.sdc
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  foreach {domain pattern judged} $domains {
    lassign [tree_sinks [domain_mux $pattern]] sinks stops
    set times {}
    set clocks {}
    set unclocked 0
    foreach sink $sinks {
      lassign [arrival $sink] time clock
      if {$time eq ""} {
        incr unclocked
        continue
      }
      lappend times $time
      dict set clocks $clock 1
    }
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set latest [tcl::mathfunc::max {*}$times]
      set earliest [tcl::mathfunc::min {*}$times]
    } else {
      lassign {- - -} mean latest earliest
    }
    lappend rows [list tree $corner $mode $domain [join [dict keys $clocks] ,] [llength $times] $unclocked $stops $mean $latest $earliest]
  }

  set file [open $out_dir/${corner}_$mode.tsv w]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

if {[info exists ::env(CLOCK_SESSION)]} {
  if {[catch {session {*}$::env(CLOCK_SESSION)} message]} {
    puts "clock_report: $::env(CLOCK_SESSION): $message"
    exit 1
  }
  exit 0
}

# ==============================================================================
# Sessions
# ==============================================================================
file mkdir $out_dir
set queue {}
foreach corner {ss ff} {
  foreach mode $modes {
    file delete $out_dir/${corner}_$mode.tsv
    lappend queue [list $corner $mode]
  }
}

set running [dict create]
set status  [dict create]
set started [clock seconds]

proc launch {} {
  global queue running jobs out_dir script
  while {[dict size $running] < $jobs && [llength $queue]} {
    set session [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign $session corner mode
    set command [list env CLOCK_SESSION=$session openroad -exit -no_init -no_splash -threads 1 $script 2>@1]
    set channel [open |$command r]
    set log [open $out_dir/${corner}_$mode.log w]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list finish $channel $log $session]
    dict set running $session $channel
  }
}

proc finish {channel log session} {
  global running status
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  close $log
  fconfigure $channel -blocking 1
  dict set status $session [expr {[catch {close $channel}] ? "failed" : "done"}]
  dict unset running $session
  launch
  if {![dict size $running]} {
    set ::all_done 1
  }
}

launch
after [expr {1000 * $timeout}] {set ::all_done 0}
vwait all_done

# A session past the time-out is stopped and counts as failed
dict for {session channel} $running {
  catch {exec kill [pid $channel]}
  dict set status $session "timed out after $timeout s"
}
foreach session $queue {
  dict set status $session "not started before the time-out"
}

# ==============================================================================
# Table
# ==============================================================================
proc row {args} {
  return [string trimright [format "%-8s %-6s %-6s %-9s %6s %8s %10s %7s  %-7s %s" {*}$args]]
}

set failed 0
set lines [list [row mode corner domain clock sinks mean insertion skew verdict note]]
set notes [dict create]

foreach corner {ss ff} {
  foreach mode $modes {
    set session [list $corner $mode]
    set tsv $out_dir/${corner}_$mode.tsv
    if {[dict get $status $session] ne "done" || ![file readable $tsv]} {
      set reason "session [dict get $status $session]"
      if {![catch {open $out_dir/${corner}_$mode.log} log]} {
        foreach line [split [read $log] \n] {
          if {[string match "clock_report:*" $line] || [string match {\[ERROR*} $line]} {
            set reason $line
          }
        }
        close $log
      }
      lappend lines [row $mode $corner - - - - - - FAIL $reason]
      incr failed
      continue
    }

    set trees [dict create]
    set file [open $tsv]
    foreach line [split [string trim [read $file]] \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "annotation"} {
        lassign $fields - - - loaded missing share
        dict set notes $corner [format "%s: %.2f %% of %d nets with a driver and a load carry parasitics (%d without)" $corner $share $loaded $missing]
      } else {
        dict set trees [lindex $fields 3] [lrange $fields 4 end]
      }
    }
    close $file

    foreach {domain pattern judged} $domains {
      lassign [dict get $trees $domain] clock sinks unclocked stops mean latest earliest
      if {!$sinks} {
        lappend lines [row $mode $corner $domain - 0 - - - FAIL "no clocked sink"]
        incr failed
        continue
      }

      set skew [expr {$latest - $earliest}]
      set note {}
      if {!$judged} {
        set verdict info
        lassign [lrange [dict get $trees core] 4 5] core_mean core_latest
        lappend note [format "core mean %+.3f, core latest %+.3f ns" [expr {$mean - $core_mean}] [expr {$latest - $core_latest}]]
      } elseif {$latest <= $insertion_limit && $skew <= $skew_limit && !$unclocked} {
        set verdict pass
      } else {
        set verdict FAIL
        incr failed
      }
      if {$unclocked} {
        lappend note "$unclocked sinks unclocked"
      }
      if {$stops} {
        lappend note "$stops other cells on the tree"
      }
      lappend lines [row $mode $corner $domain $clock $sinks [format %.3f $mean] [format %.3f $latest] [format %.3f $skew] $verdict [join $note ", "]]
    }
  }
}

lappend lines ""
lappend lines "limits: insertion $insertion_limit ns, skew $skew_limit ns for core and link; axi for information"
lappend lines "database: $odb_file"
foreach corner {ss ff} {
  lappend lines "parasitics [dict get $spef_files $corner]"
  if {[dict exists $notes $corner]} {
    lappend lines [dict get $notes $corner]
  }
}
lappend lines [format "sessions: %d s with %d at once" [expr {[clock seconds] - $started}] $jobs]
lappend lines "clock_report: [expr {$failed ? "FAIL ($failed)" : "PASS"}]"

set report [open $out_dir/clock_report.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit [expr {$failed ? 1 : 0}]
