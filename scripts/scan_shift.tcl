# Scan shift through every chain of a stitched netlist

# The specification's limit on chain length
set limit 1000
set timeout_s 1800
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

proc verdict {} {
  global failures env
  if {$failures == 0} {
    puts "scan shift $env(SCAN_BLOCK): PASS"
    exit 0
  }
  puts "scan shift $env(SCAN_BLOCK): FAIL"
  exit 1
}

source [file join [file dirname [info script]] netlist_sim.tcl]

# Chain lengths from the placement log, one line a chain
proc chain_lengths {report} {
  set handle [open $report]
  set lengths [dict create]
  foreach line [split [read $handle] \n] {
    if {[regexp {^scan: chain (\d+) of (\d+) flops} $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $handle
  return $lengths
}

if {[catch {
  set block $env(SCAN_BLOCK)
  set work $env(SCAN_WORK)
  file mkdir $work
  set netlists [list $env(SCAN_NETLIST)]

  # Ports 4N to 4N+3 run through u_adcN, and the top's own chains follow
  # from port 16.
  set partition [chain_lengths $env(SCAN_REPORT)]
  set ports [dict create]
  if {$block eq "dsk_adc"} {
    set expected 4
    dict for {chain length} $partition {
      dict set ports $chain $length
    }
  } elseif {$block eq "angara_dsk"} {
    set expected 18
    set top $partition
    set partition [chain_lengths $env(SCAN_PARTITION_REPORT)]
    lappend netlists $env(SCAN_PARTITION_NETLIST)
    if {[dict size $partition] != 4} {
      error "partition report gives [dict size $partition] chains, not 4"
    }
    for {set adc 0} {$adc < 4} {incr adc} {
      dict for {chain length} $partition {
        dict set ports [expr {4 * $adc + $chain}] $length
      }
    }
    dict for {chain length} $top {
      dict set ports [expr {16 + $chain}] $length
    }
  } else {
    error "unknown block $block"
  }
  if {[dict size $ports] != $expected} {
    error "chain report gives [dict size $ports] chains, $expected expected"
  }
  for {set port 0} {$port < $expected} {incr port} {
    if {![dict exists $ports $port]} {
      error "no chain reported on scan_in\[$port\]"
    }
    set length [dict get $ports $port]
    if {$length < 1 || $length > $limit} {
      fail "chain $port: $length flops, limit $limit"
    }
  }

  if {[info exists env(SCAN_CASE)] && $env(SCAN_CASE) ne ""} {
    set netlists [case_apply $env(SCAN_CASE) $netlists $work]
  }

  set models [sim_models $netlists]

  set package $work/scan_chains.sv
  set handle [open $package w]
  if {$block eq "angara_dsk"} {
    puts $handle "`define SCAN_TOP_LEVEL"
  }
  puts $handle "package scan_chains;"
  puts $handle "  localparam int CHAINS = $expected;"
  set values {}
  for {set port 0} {$port < $expected} {incr port} {
    lappend values [dict get $ports $port]
  }
  puts $handle "  localparam int LENGTH \[CHAINS\] = '{[join $values {, }]};"
  puts $handle "endpackage"
  close $handle

  set list $work/scan_shift.f
  set bench [file join [file dirname [info script]] .. tests scan_shift_tb.sv]
  sim_file_list $list [concat $models $netlists [list $package $bench]]
} message]} {
  fail "setup: $message"
  verdict
}

# Simulation
lassign [sim_run $list $work/scan_shift.log $timeout_s] status output
set reported 0
set finished 0
foreach line [split $output \n] {
  if {[regexp {^(PASS|FAIL) chain \d+} $line -> result]} {
    puts $line
    incr reported
    if {$result eq "FAIL"} {
      incr failures
    }
  } elseif {[regexp {scan shift: (PASS|FAIL)} $line]} {
    set finished 1
  }
}
if {$status != 0 && $failures == 0} {
  fail "simulation ended abnormally, see $work/scan_shift.log"
}
if {!$finished} {
  fail "simulation gave no verdict"
}
if {$reported != $expected} {
  fail "$reported of $expected chains reported"
}
verdict
