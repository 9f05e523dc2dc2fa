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

# Used spares of a metal-only change, from the edit stage's Tcl lists, which
# are read in a safe interpreter
proc used_spares {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set reader [interp create -safe]
  $reader eval $text
  set names [$reader eval {set eco(used)}]
  interp delete $reader
  return $names
}

# Hierarchical paths to the Q pin of each used spare that is a register.
# Spares carry plain names, and a name that the netlist lacks stops the run.
proc register_probes {names netlist scopes} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set probes {}
  foreach name $names {
    if {![regexp {^\w+$} $name]
        || ![regexp -indices -line -- "^\\s*\\w+\\s+$name\\s*\\(" $text found]} {
      error "used spare $name is not in $netlist"
    }
    set start [lindex $found 0]
    set body [string range $text $start [string first ";" $text $start]]
    if {![regexp {\.Q\s*\(} $body]} {
      continue
    }
    foreach scope $scopes {
      lappend probes [list [string trimleft "$scope.$name/Q" .] "dut$scope.$name.Q"]
    }
  }
  return $probes
}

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

  # Used spare registers are watched beside the outputs
  set probes {}
  if {[info exists env(RESET_USED_SPARES)] && $env(RESET_USED_SPARES) ne ""} {
    set probes [register_probes [used_spares $env(RESET_USED_SPARES)] $env(RESET_NETLIST) {""}]
  }
  if {[info exists env(RESET_PARTITION_USED_SPARES)] && $env(RESET_PARTITION_USED_SPARES) ne ""} {
    set handle_top [open $env(RESET_NETLIST)]
    set partitions [regexp -all -inline -line {^\s*dsk_adc\s+(\w+)\s*\(} [read $handle_top]]
    close $handle_top
    set scopes [lmap {whole instance} $partitions {string cat . $instance}]
    if {![llength $scopes]} {
      error "no dsk_adc instance in $env(RESET_NETLIST)"
    }
    set probes [concat $probes [register_probes [used_spares $env(RESET_PARTITION_USED_SPARES)] \
      $env(RESET_PARTITION_NETLIST) $scopes]]
  }
  if {[llength $probes]} {
    set assigns {}
    set labels {}
    set index 0
    foreach probe $probes {
      lassign $probe label path
      lappend assigns "assign watched\[OUTPUTS + $index\] = $path;"
      lappend labels "watched_name\[OUTPUTS + $index\] = \"$label\";"
      incr index
    }
    puts $handle "`define RESET_PROBES [llength $probes]"
    puts $handle "`define RESET_PROBE_ASSIGNS [join $assigns " \\\n  "]"
    puts $handle "`define RESET_PROBE_NAMES [join $labels " \\\n  "]"
    puts "watching [llength $probes] used spare registers: [join [lmap probe $probes {lindex $probe 0}] {, }]"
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
