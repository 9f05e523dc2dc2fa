# Flat timing of angara_dsk with the four dsk_adc copies linked as netlists
# sta -no_init -exit scripts/flat_timing.tcl, with TOP_NETLIST, PARTITION_NETLIST, TOP_SPEF, PARTITION_SPEF, MODE (func, shift or mbist), CORNER (slow or fast) and REPORT (a folder) set, and optionally CASE (a Tcl file read last)

source [file join [file dirname [info script]] annotation.tcl]

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF MODE CORNER REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift mbist}} {
  fail "MODE is $mode, not func, shift or mbist"
}
if {$corner ni {slow fast}} {
  fail "CORNER is $corner, not slow or fast"
}
foreach name {TOP_NETLIST PARTITION_NETLIST} {
  if {![file readable $::env($name)]} {
    fail "cannot read $name $::env($name)"
  }
}
set report_dir $::env(REPORT)
file mkdir $report_dir
set stem $report_dir/${mode}_$corner
set partitions {u_adc0 u_adc1 u_adc2 u_adc3}
set path_count 10
set unannotated_limit 10
set problems {}

# Views
# The partition is linked from its own netlist, never from its Liberty
# model, so paths inside each copy are timed with their real cells.
source flow/lib/kit.tcl
source flow/dsk_adc/setup.tcl
set macros $block(macros)
source flow/angara_dsk/setup.tcl
foreach master $block(macros) {
  if {$master ni $macros} {
    lappend macros $master
  }
}
if {[catch {
  read_liberty $kit(platform)/lib/$kit(cells,$corner).lib
  foreach master $macros {
    read_liberty [kit_macro_lib $master $corner]
  }
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design angara_dsk
} message]} {
  fail "cannot link angara_dsk: $message"
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked as a dsk_adc netlist"
  }
}

# Parasitics
# A SPEF from a flat layout may state another divider, because a slash can
# then be part of a name. The reader takes the file's own.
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

if {![file readable $::env(TOP_SPEF)]} {
  lappend problems "no parasitics for the top ($::env(TOP_SPEF))"
} else {
  read_parasitics $::env(TOP_SPEF)
}
foreach instance $partitions {
  if {![file readable $::env(PARTITION_SPEF)]} {
    lappend problems "no parasitics for $instance ($::env(PARTITION_SPEF))"
  } else {
    read_parasitics $::env(PARTITION_SPEF) -path $instance
  }
}

report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
set stream [open $stem.annotation.rpt]
set annotation [read $stream]
close $stream
set counts [unannotated_drivers $annotation]
if {$counts eq ""} {
  lappend problems "cannot read the annotation report $stem.annotation.rpt"
} else {
  lassign $counts missing open
  puts "flat_timing: $open open outputs without wires"
  if {$missing > $unannotated_limit} {
    lappend problems "$missing drivers lack parasitics, more than $unannotated_limit"
  }
}

# Constraints of the mode, on the built tree
set ::clock_tree_built 1
if {[catch {read_sdc constraints/angara_dsk/$mode.sdc} message]} {
  fail "cannot read constraints/angara_dsk/$mode.sdc: $message"
}
if {$mode ne "shift" && [catch {read_sdc constraints/angara_dsk/flat.sdc} message]} {
  fail "cannot read constraints/angara_dsk/flat.sdc: $message"
}
set_propagated_clock [all_clocks]
set period [format %g [get_property [get_clocks core_clk] period]]

# Optional case, read last
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  if {[catch {source $::env(CASE)} message]} {
    fail "$::env(CASE): $message"
  }
}

# Slack
set figures {}
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  lappend figures [format "%s WNS %.3f ns TNS %.3f ns" $check $worst $total]
  if {$worst < 0} {
    lappend problems [format "%s WNS %.3f ns" $check $worst]
  }
}

# Paths across a partition boundary
set crossing {}
foreach instance $partitions {
  set pins [get_pins $instance/*]
  foreach side {max min} {
    foreach end [find_timing_paths -through $pins -path_delay $side \
                   -group_path_count $path_count -endpoint_path_count 1] {
      lappend crossing [list [get_property $end slack] $side \
        [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
}
report_checks -through [get_pins u_adc*/*] -path_delay max -group_path_count $path_count -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} > $stem.boundary_setup.rpt
report_checks -through [get_pins u_adc*/*] -path_delay min -group_path_count $path_count -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} > $stem.boundary_hold.rpt
report_checks -path_delay max -group_path_count $path_count -sort_by_slack -format full_clock_expanded > $stem.setup.rpt
report_checks -path_delay min -group_path_count $path_count -sort_by_slack -format full_clock_expanded > $stem.hold.rpt

puts "flat timing, mode $mode, corner $corner, core_clk period $period ns"
foreach line $figures {
  puts "  $line"
}
puts [format "  %-6s %9s  %-60s %s" check slack_ns startpoint endpoint]
foreach side {max min} check {setup hold} {
  set shown 0
  foreach entry [lsort -real -index 0 $crossing] {
    lassign $entry slack path_side start end
    if {$path_side ne $side} {
      continue
    }
    if {[incr shown] > $path_count} {
      break
    }
    puts [format "  %-6s %9.3f  %-60s %s" $check $slack $start $end]
  }
}
if {![llength $crossing]} {
  lappend problems "no timed path crosses a partition boundary"
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL flat_timing $mode $corner at $period ns: $problem"
  }
  exit 1
}
puts "PASS flat_timing $mode $corner at $period ns: no negative slack, parasitics on every level"
