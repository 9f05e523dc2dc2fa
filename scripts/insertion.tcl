# Clock insertion delay, from block and partition clock ports to every register and SRAM clock pin
# sta -no_init -exit scripts/insertion.tcl, with LEVEL (dsk_adc or angara_dsk), CLOCK_PORTS, PARTITION_NETLIST, PARTITION_SPEF and REPORT (a file) set, at the top also TOP_NETLIST, TOP_SPEF and PARTITION_CLOCK_PORTS, and optionally CORNER (slow unless set; the SPEFs must be that corner's) and CASE (a Tcl file read last)

source [file join [file dirname [info script]] annotation.tcl]

proc fail {message} {
  puts "FAIL insertion: $message"
  exit 1
}

foreach name {LEVEL CLOCK_PORTS PARTITION_NETLIST PARTITION_SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
if {$level eq "angara_dsk"} {
  foreach name {TOP_NETLIST TOP_SPEF PARTITION_CLOCK_PORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
} elseif {$level ne "dsk_adc"} {
  fail "LEVEL is $level, not dsk_adc or angara_dsk"
}
set block_limit 5.1
set partition_limit 2.7
set partitions {u_adc0 u_adc1 u_adc2 u_adc3}
set shown 5

# Views at the corner, slow unless set
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}
source flow/lib/kit.tcl
if {![info exists kit(cells,$corner)]} {
  fail "CORNER is $corner, not slow, typ or fast"
}
source flow/dsk_adc/setup.tcl
set macros $block(macros)
if {$level eq "angara_dsk"} {
  source flow/angara_dsk/setup.tcl
  foreach master $block(macros) {
    if {$master ni $macros} {
      lappend macros $master
    }
  }
}
set netlists [list $::env(PARTITION_NETLIST)]
set spefs [list $::env(PARTITION_SPEF)]
if {$level eq "angara_dsk"} {
  lappend netlists $::env(TOP_NETLIST)
  lappend spefs $::env(TOP_SPEF)
}
foreach path [concat $netlists $spefs] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
if {[catch {
  read_liberty $kit(platform)/lib/$kit(cells,$corner).lib
  foreach master $macros {
    read_liberty [kit_macro_lib $master $corner]
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $level
} message]} {
  fail "cannot link $level: $message"
}

# Parasitics, each file with its own divider
proc read_parasitics {path args} {
  set stream [open $path]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  if {[catch {read_spef {*}$args $path} message]} {
    fail "cannot read $path: $message"
  }
  sta::set_path_divider /
}

if {$level eq "dsk_adc"} {
  read_parasitics $::env(PARTITION_SPEF)
} else {
  read_parasitics $::env(TOP_SPEF)
  foreach instance $partitions {
    read_parasitics $::env(PARTITION_SPEF) -path $instance
  }
}

# Parasitics must cover the clock nets, or the arrivals come out early
set annotation_file [file rootname $::env(REPORT)].annotation.rpt
file mkdir [file dirname $annotation_file]
report_parasitic_annotation -report_unannotated > $annotation_file
set stream [open $annotation_file]
set annotation [read $stream]
close $stream
set counts [unannotated_drivers $annotation]
if {$counts eq ""} {
  fail "cannot read the annotation report $annotation_file"
}
lassign $counts missing open
if {$missing > 10} {
  fail "$missing drivers lack parasitics (see $annotation_file)"
}

set ::clock_tree_built 1
if {[catch {read_sdc constraints/$level/func.sdc} message]} {
  fail "cannot read constraints/$level/func.sdc: $message"
}
set_propagated_clock [all_clocks]

# Optional case, read last
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  if {[catch {source $::env(CASE)} message]} {
    fail "$::env(CASE): $message"
  }
}
worst_slack -max

# Latest clock arrival at a pin, by clock, counted from the clock's edge at
# its source port
proc clock_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
          continue
        }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
        if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
          dict set found $clock $latency
        }
      }
      $paths finish
    }
  }
  return $found
}

# Sinks: register clock pins and every clock pin of an SRAM
set sinks [all_registers -clock_pins]
foreach instance [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  if {[get_property $instance ref_name] ni $macros} {
    continue
  }
  foreach pin [get_pins -of_objects $instance] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock] && [$pin net] ne "NULL"} {
      lappend sinks $pin
    }
  }
}
set sinks [lsort -unique $sinks]
set arrivals {}
foreach pin $sinks {
  dict for {clock latency} [clock_arrivals $pin] {
    dict lappend arrivals $clock [list $latency [get_full_name $pin]]
  }
}

# Judge one set of {latency pin} pairs
set failures 0
set lines {}
proc judge {label entries limit} {
  global failures lines shown
  if {![llength $entries]} {
    incr failures
    lappend lines "FAIL $label: no clock pin found"
    return
  }
  set sorted [lsort -real -decreasing -index 0 $entries]
  lassign [lindex $sorted 0] high high_pin
  lassign [lindex $sorted end] low low_pin
  set over 0
  foreach entry $sorted {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  set verdict [expr {$over ? "FAIL" : "ok  "}]
  lappend lines [format "%s %-28s %6d pins, max %.3f ns, min %.3f ns, limit %.1f ns%s" $verdict $label \
    [llength $sorted] $high $low $limit [expr {$over ? ", $over over" : ""}]]
  foreach entry [lrange $sorted 0 [expr {$shown - 1}]] {
    lappend lines [format "       %.3f  %s" {*}$entry]
  }
  lappend lines [format "       %.3f  %s (earliest)" $low $low_pin]
  if {$over} {
    incr failures
  }
}

# From each clock port of the level
foreach port $::env(CLOCK_PORTS) {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      if {[get_full_name $source] eq $port} {
        lappend clocks [get_name $clock]
      }
    }
  }
  if {![llength $clocks]} {
    incr failures
    lappend lines "FAIL $port: no clock is defined on this port"
    continue
  }
  set entries {}
  foreach clock $clocks {
    if {[dict exists $arrivals $clock]} {
      lappend entries {*}[dict get $arrivals $clock]
    }
  }
  judge "$level $port" $entries [expr {$level eq "dsk_adc" ? $partition_limit : $block_limit}]
}

# From each partition pin in the flat top
# A hierarchical pin has no arrival of its own, so the top cell that drives
# the pin stands for it. The wire from that cell to the pin is then counted
# inside the partition, which errs on the safe side.
if {$level eq "angara_dsk"} {
  foreach instance $partitions {
    foreach port $::env(PARTITION_CLOCK_PORTS) {
      set label "$instance/$port"
      set pin [get_pins -quiet $label]
      if {$pin eq ""} {
        incr failures
        lappend lines "FAIL $label: no such pin"
        continue
      }
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        set drivers [lmap port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {sta::get_port_pin $port}]
      }
      if {[llength $drivers] != 1} {
        incr failures
        lappend lines "FAIL $label: no single driver outside the partition"
        continue
      }
      set origin [clock_arrivals [lindex $drivers 0]]
      if {![dict size $origin]} {
        incr failures
        lappend lines "FAIL $label: no clock reaches the pin"
        continue
      }
      set entries {}
      dict for {clock start} $origin {
        if {![dict exists $arrivals $clock]} {
          continue
        }
        foreach entry [dict get $arrivals $clock] {
          lassign $entry latency name
          if {[string match $instance/* $name]} {
            lappend entries [list [expr {$latency - $start}] $name]
          }
        }
      }
      judge $label $entries $partition_limit
    }
  }
}

file mkdir [file dirname $::env(REPORT)]
set stream [open $::env(REPORT) w]
puts $stream [join $lines \n]
close $stream
foreach line $lines {
  if {![string match "       *" $line]} {
    puts $line
  }
}
if {$failures} {
  fail "$failures clock ports or pins over their limit or without clock pins (see $::env(REPORT))"
}
puts "PASS insertion: every register and SRAM clock pin within its limit at the $corner corner"
