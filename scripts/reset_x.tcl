# Four-state reset run of a synthesized netlist

set timeout_s 900
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

proc verdict {} {
  global failures env
  if {$failures == 0} {
    puts "reset run $env(RESET_BLOCK): PASS"
    exit 0
  }
  puts "reset run $env(RESET_BLOCK): FAIL"
  exit 1
}

source [file join [file dirname [info script]] netlist_sim.tcl]

if {[catch {
  set block $env(RESET_BLOCK)
  set work $env(RESET_WORK)
  file mkdir $work
  set netlists [list $env(RESET_NETLIST)]
  set header $work/reset_level.sv
  set handle [open $header w]
  if {$block eq "angara_dsk"} {
    lappend netlists $env(RESET_PARTITION_NETLIST)
    puts $handle "`define RESET_TOP_LEVEL"
  } elseif {$block ne "dsk_adc"} {
    close $handle
    error "unknown block $block"
  }
  close $handle

  if {[info exists env(RESET_CASE)] && $env(RESET_CASE) ne ""} {
    set netlists [case_apply $env(RESET_CASE) $netlists $work]
  }

  set list $work/reset_x.f
  set bench [file join [file dirname [info script]] .. tests reset_x_tb.sv]
  sim_file_list $list [concat [sim_models $netlists] $netlists [list $header $bench]]
} message]} {
  fail "setup: $message"
  verdict
}

# Simulation
lassign [sim_run $list $work/reset_x.log $timeout_s] status output
set reported 0
set finished 0
foreach line [split $output \n] {
  if {[regexp {^(PASS|FAIL) \S+: } $line -> result]} {
    puts $line
    incr reported
    if {$result eq "FAIL"} {
      incr failures
    }
  } elseif {[regexp {reset run: (PASS|FAIL)} $line]} {
    set finished 1
  }
}
if {$status != 0 && $failures == 0} {
  fail "simulation ended abnormally, see $work/reset_x.log"
}
if {!$finished} {
  fail "simulation gave no verdict"
}
if {$reported == 0} {
  fail "no output reported"
}
verdict
