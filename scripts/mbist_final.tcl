# Memory BIST through the TAP on the final netlists of both levels

set timeout_s 900
set failures 0
set report {}

proc note {text} {
  global report
  lappend report $text
}

proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
  note "FAIL $text"
}

proc verdict {} {
  global failures env report
  if {$failures == 0} {
    set line "mbist final: PASS"
  } else {
    set line "mbist final: FAIL"
  }
  puts $line
  lappend report "" $line
  if {[info exists env(MBIST_REPORT)] && $env(MBIST_REPORT) ne ""} {
    file mkdir [file dirname $env(MBIST_REPORT)]
    set handle [open $env(MBIST_REPORT) w]
    puts $handle [join $report \n]
    close $handle
  }
  exit [expr {$failures ? 1 : 0}]
}

source [file join [file dirname [info script]] netlist_sim.tcl]

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

# Macros in the order of the BIST status word, bits 4 to 15
set macros {}
for {set adc 0} {$adc < 4} {incr adc} {
  for {set channel 0} {$channel < 2} {incr channel} {
    lappend macros "u_adc$adc.g_channel\[$channel\].u_delay_line.u_sram.u_macro"
  }
}
foreach unit {u_coef_table u_capture} {
  for {set k 0} {$k < 2} {incr k} {
    lappend macros "$unit.g_macro\[$k\].u_sram.u_macro"
  }
}

# Instances of a netlist by name, each with its cell and the offsets of its
# connection list
proc instance_index {text} {
  set index [dict create]
  foreach {whole cell name} [regexp -all -indices -inline -line \
      {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    set found [string range $text {*}$name]
    if {[string index $found 0] eq "\\"} {
      set found [string range $found 1 end]
    }
    dict set index $found [list [string range $text {*}$cell] [lindex $whole 1] \
      [string first ";" $text [lindex $whole 1]]]
  }
  return $index
}

# Net on one bit of an instance pin, as the netlist connects it
proc pin_net {text index instance pin bit} {
  lassign [dict get $index $instance] cell start end
  set body [string range $text $start $end]
  if {![regexp -indices "\\.$pin\\s*\\((\[^()\]*)\\)" $body -> range]} {
    error "$instance has no pin $pin"
  }
  set expression [string trim [string range $body {*}$range]]
  if {[regexp {^\{(.*)\}$} $expression -> inner]} {
    set bits {}
    foreach element [split $inner ,] {
      lappend bits [string trim $element]
    }
  } else {
    set bits [list $expression]
  }
  if {$bit >= [llength $bits]} {
    error "$instance pin $pin has [llength $bits] bits, not bit $bit"
  }
  set net [lindex $bits end-$bit]
  if {$net eq "" || [regexp {^\d*'} $net]} {
    error "$instance pin $pin\[$bit\] is tied or open, so nothing can be forced"
  }
  return [list $net [llength $bits]]
}

# Width of a macro pin from its model
proc model_width {models cell pin} {
  foreach model $models {
    if {[file rootname [file tail $model]] eq $cell} {
      if {[regexp "output\\s*\\\[(\\d+):(\\d+)\\\]\\s*$pin\\s*;" [read_text $model] -> high low]} {
        return [expr {$high - $low + 1}]
      }
      error "model $model declares no output bus $pin"
    }
  }
  error "no model for $cell"
}

# Fault case: force lines and the one macro that must fail
#   force INSTANCE PIN[BIT] VALUE
#   expect MACRO
# INSTANCE is a path from angara_dsk, through a partition instance where it
# starts with one (u_adc1.g_channel[1].u_delay_line.u_sram.u_macro).
proc fault_case {path} {
  set forces {}
  set expect {}
  foreach line [split [read_text $path] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[lindex $line 0] eq "force" && [llength $line] == 4
        && [regexp {^(\w+)\[(\d+)\]$} [lindex $line 2] -> pin bit]
        && [lindex $line 3] in {0 1}} {
      lappend forces [list [lindex $line 1] $pin $bit [lindex $line 3]]
    } elseif {[lindex $line 0] eq "expect" && [llength $line] == 2
              && [string is integer -strict [lindex $line 1]] && $expect eq ""} {
      set expect [lindex $line 1]
    } else {
      error "fault case $path: line not understood: $line"
    }
  }
  if {$expect eq ""} {
    error "fault case $path names no macro to expect"
  }
  return [list $forces $expect]
}

# Argument file of a run: the bench's plusargs, then the files
proc run_arguments {path plusargs files} {
  set handle [open $path w]
  foreach plusarg $plusargs {
    puts $handle $plusarg
  }
  foreach file $files {
    if {![file readable $file]} {
      close $handle
      error "cannot read $file"
    }
    puts $handle [file normalize $file]
  }
  close $handle
}

proc flag_text {flags} {
  if {![llength $flags]} {
    return "no macro"
  }
  if {[llength $flags] == 1} {
    return "macro [lindex $flags 0]"
  }
  return "macros [join $flags {, }]"
}

# Setup
if {[catch {
  foreach name {MBIST_WORK MBIST_TOP_NETLIST MBIST_PARTITION_NETLIST MBIST_FAULT SIM_RUN SIM_CELL_MODELS} {
    if {![info exists env($name)] || $env($name) eq ""} {
      error "$name is not set"
    }
  }
  set work $env(MBIST_WORK)
  file mkdir $work
  set top_netlist $env(MBIST_TOP_NETLIST)
  set partition_netlist $env(MBIST_PARTITION_NETLIST)
  set netlists [list $top_netlist $partition_netlist]
  # A release with a patched bench names its folder in MBIST_BENCH
  set bench_dir [file join [file dirname [info script]] .. tb]
  if {[info exists env(MBIST_BENCH)] && $env(MBIST_BENCH) ne ""} {
    set bench_dir $env(MBIST_BENCH)
  }
  set bench_files [list [file join $bench_dir dsk_model_pkg.sv] [file join $bench_dir angara_dsk_tb.sv]]

  # Core and link period of the runs, the bench's own unless MBIST_PERIOD_NS is set
  set period {}
  if {[info exists env(MBIST_PERIOD_NS)] && $env(MBIST_PERIOD_NS) ne ""} {
    set period $env(MBIST_PERIOD_NS)
    if {![string is double -strict $period] || $period <= 0} {
      error "MBIST_PERIOD_NS is $period, not a period in ns"
    }
  }

  note "Memory BIST on the final netlists"
  note ""
  note "Both runs simulate the top netlist with its four partitions taken from the"
  note "partition netlist, on the kit's cell models and behavioural SRAM models."
  note "No RTL is compiled."
  note ""
  note "netlists"
  foreach netlist $netlists {
    if {![file readable $netlist]} {
      error "cannot read $netlist"
    }
    note [format "  %-32s sha256 %s" $netlist [sha256 $netlist]]
  }
  note "testbench"
  foreach file $bench_files {
    if {![file readable $file]} {
      error "cannot read $file"
    }
    set shown [expr {[info exists env(MBIST_BENCH)] && $env(MBIST_BENCH) ne "" ? $file : [file join tb [file tail $file]]}]
    note [format "  %-32s sha256 %s" $shown [sha256 $file]]
  }
  note "simulator"
  note "  the gate-level netlist run of tools/sim.mk, functional SRAM models, one seed"
  note "core and link clock period"
  note "  [expr {$period eq {} ? {the bench's own} : "$period ns"}]"

  # Each level's netlist must hold its own module and only that, so that no
  # partition model can come from anywhere but the partition netlist
  set top_text [read_text $top_netlist]
  set partition_text [read_text $partition_netlist]
  foreach netlist $netlists text [list $top_text $partition_text] module {angara_dsk dsk_adc} {
    set defined {}
    foreach {whole name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
      lappend defined $name
    }
    if {$defined ne $module} {
      error "$netlist defines [join $defined {, }], not $module alone"
    }
  }
  set top_index [instance_index $top_text]
  set partition_index [instance_index $partition_text]
  for {set adc 0} {$adc < 4} {incr adc} {
    if {![dict exists $top_index u_adc$adc] || [lindex [dict get $top_index u_adc$adc] 0] ne "dsk_adc"} {
      error "$top_netlist has no partition u_adc$adc"
    }
  }
  foreach macro $macros {
    if {[regexp {^(u_adc\d)\.(.*)$} $macro -> partition instance]} {
      set index $partition_index
    } else {
      set instance $macro
      set index $top_index
    }
    if {![dict exists $index $instance] || ![string match RM_IHPSG13_* [lindex [dict get $index $instance] 0]]} {
      error "no SRAM macro $instance in the netlists"
    }
  }

  # Clock-tree and repair cells, counted by the names that the flow gives them
  note ""
  note "clock-tree and repair cells in the netlists"
  foreach netlist $netlists index [list $top_index $partition_index] {
    set counts [dict create]
    dict for {name entry} $index {
      if {[regexp {^(clkbuf|clkload|clock_port_buffer|hold|rebuffer|fanout|input|output|load_slew|max_length|max_cap|split|wire|macro_branch)} \
          $name -> kind]} {
        dict incr counts $kind
      }
    }
    set parts {}
    dict for {kind count} $counts {
      lappend parts "$kind $count"
    }
    note "  $netlist: [join $parts {, }]"
  }

  set models [sim_models $netlists]

  # Fault forced from outside the design
  lassign [fault_case $env(MBIST_FAULT)] forces fault_macro
  if {$fault_macro < 0 || $fault_macro >= [llength $macros]} {
    error "fault case $env(MBIST_FAULT) expects macro $fault_macro, which does not exist"
  }
  set force_lines {}
  set force_notes {}
  foreach force $forces {
    lassign $force path pin bit value
    if {[regexp {^(u_adc\d)\.(.*)$} $path -> partition instance]} {
      set text $partition_text
      set index $partition_index
      set scope angara_dsk_tb.dut.$partition
    } else {
      set instance $path
      set text $top_text
      set index $top_index
      set scope angara_dsk_tb.dut
    }
    if {![dict exists $index $instance]} {
      error "fault case $env(MBIST_FAULT): no instance $path"
    }
    set cell [lindex [dict get $index $instance] 0]
    set width [model_width $models $cell $pin]
    lassign [pin_net $text $index $instance $pin $bit] net connected
    if {$connected != $width} {
      error "$path pin $pin connects $connected bits, its model $width"
    }
    lappend force_lines "    force $scope.$net = 1'b$value;"
    lappend force_notes "  $path $pin\[$bit\] ($cell, $width bits) net $scope.[string trim $net] held at $value"
  }
  set fault_file $work/mbist_fault.sv
  set handle [open $fault_file w]
  puts $handle "module mbist_fault;"
  puts $handle "  initial begin"
  foreach line $force_lines {
    puts $handle $line
  }
  puts $handle "  end"
  puts $handle "endmodule"
  puts $handle ""
  puts $handle "bind angara_dsk_tb mbist_fault u_mbist_fault ();"
  close $handle

  # Runs: name, plusargs, extra files, macro failed from outside
  set timing [expr {$period eq {} ? {} : [list +period_ns=$period]}]
  set runs [list \
    [list clean [concat +test=mbist $timing] {} {}] \
    [list fault [concat +test=mbist +mbist_fault_macro=$fault_macro $timing] [list $fault_file] $fault_macro]]
  foreach run $runs {
    lassign $run name plusargs extra
    run_arguments $work/$name.f $plusargs [concat $models $netlists $bench_files $extra]
  }
} message]} {
  fail "setup: $message"
  verdict
}

# Rounds of the bench's mbist run, and the macros that the TAP makes fail in
# each (none, then 5, then 10)
set tap_faults {{} 5 10}

foreach run $runs {
  lassign $run name plusargs extra forced
  note ""
  note "Run $name: [join $plusargs { }]"
  if {$name eq "clean"} {
    note "  March C- on all 12 macros through the TAP, then the design's own"
    note "  fault injection into macro 5 and macro 10 through the TAP"
  } else {
    note "  The same, with a fault forced into the netlist from outside the design:"
    if {[llength $force_notes]} {
      foreach line $force_notes {
        note $line
      }
    } else {
      note "  (no force line in the fault case)"
    }
    note "  macro $forced ([lindex $macros $forced]) must fail in every round, as well"
    note "  as the macro that the TAP selects"
  }
  set start [clock seconds]
  lassign [sim_run $work/$name.f $work/$name.log $timeout_s] status output
  note "  simulation [expr {[clock seconds] - $start}] s, exit status $status, log $work/$name.log"

  note "  simulator lines"
  set rounds [dict create]
  set bench ""
  set bench_period {}
  foreach line [split $output \n] {
    if {[regexp {^test \S+, core period ([0-9.]+) ns} $line -> bench_period]} {
      note "    $line"
    } elseif {[regexp {^mbist round (\d+): status 0x([0-9a-fA-F]{4}) after \d+ polls} $line -> round word]} {
      dict set rounds $round [expr {"0x$word"}]
      note "    $line"
    } elseif {[regexp {^BENCH (PASS|FAIL)} $line -> bench]} {
      note "    $line"
    } elseif {[regexp {ERROR} $line]} {
      note "    $line"
    }
  }

  # Status words against the macros that must fail
  set table [list [format "    %-5s %-54s %-8s %-8s %s" macro instance "round 0" "round 1" "round 2"]]
  for {set macro 0} {$macro < [llength $macros]} {incr macro} {
    set row [format "    %-5d %-54s" $macro [lindex $macros $macro]]
    for {set round 0} {$round < 3} {incr round} {
      if {[dict exists $rounds $round]} {
        set flag [expr {([dict get $rounds $round] >> (4 + $macro)) & 1}]
        append row [format " %-8s" [expr {$flag ? "FAIL" : "pass"}]]
      } else {
        append row [format " %-8s" -]
      }
    }
    lappend table [string trimright $row]
  }
  note "  fail flags from the status words"
  foreach row $table {
    note $row
  }

  set run_failures $failures
  if {$bench_period eq ""} {
    fail "$name run: the bench gave no core period"
  } elseif {$period ne "" && abs($bench_period - $period) > 0.0005} {
    fail "$name run: the bench ran at $bench_period ns, not at $period ns"
  }
  for {set round 0} {$round < 3} {incr round} {
    if {![dict exists $rounds $round]} {
      fail "$name run: round $round gave no status word"
      continue
    }
    set word [dict get $rounds $round]
    set expected [lsort -integer -unique [concat [lindex $tap_faults $round] $forced]]
    set flags {}
    for {set macro 0} {$macro < [llength $macros]} {incr macro} {
      if {($word >> (4 + $macro)) & 1} {
        lappend flags $macro
      }
    }
    if {($word & 3) != 2} {
      fail "$name run: round $round did not finish, status [format 0x%04x $word]"
    } elseif {$flags ne $expected} {
      fail "$name run: round $round flags [flag_text $flags], expected [flag_text $expected]"
    } elseif {(($word >> 2) & 1) != ([llength $flags] == 0)} {
      fail "$name run: round $round pass bit disagrees with its fail flags, status [format 0x%04x $word]"
    }
  }
  if {$bench ne "PASS"} {
    fail "$name run: the bench ended [expr {$bench eq {} ? {without a verdict} : {with BENCH FAIL}}]"
  } elseif {$status != 0} {
    fail "$name run: the simulator exited with status $status"
  }
  note "  verdict: [expr {$failures == $run_failures ? "PASS" : "FAIL"}]"
}

verdict
