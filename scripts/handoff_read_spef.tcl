# The hand-off parasitics read against the hand-off netlist, each partition copy under its own path
# sta -no_init -exit scripts/handoff_read_spef.tcl, with HANDOFF, CORNER and REPORT set, and optionally
# PARTITION_SPEF in place of the hand-off's own

source [file join [file dirname [info script]] annotation.tcl]

proc fail {message} {
  puts "FAIL handoff_read_spef: $message"
  exit 1
}

foreach name {HANDOFF CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set partitions {u_adc0 u_adc1 u_adc2 u_adc3}
source flow/lib/kit.tcl
source flow/dsk_adc/setup.tcl
set macros $block(macros)
source flow/angara_dsk/setup.tcl
lappend macros {*}$block(macros)

# Netlist of both levels
set top_spef $handoff/angara_dsk_$corner.spef
set partition_spef $handoff/dsk_adc_$corner.spef
if {[info exists ::env(PARTITION_SPEF)] && $::env(PARTITION_SPEF) ne ""} {
  set partition_spef $::env(PARTITION_SPEF)
}
foreach path [list $handoff/angara_dsk.v $top_spef $partition_spef] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
if {[catch {
  foreach lib [kit_corner_libs $macros $corner] {
    read_liberty $lib
  }
  read_verilog $handoff/angara_dsk.v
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
if {[catch {
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $partition_spef
  }
} message]} {
  fail "cannot read the parasitics: $message"
}

# Every driver of the netlist must have its parasitics
report_parasitic_annotation -report_unannotated > [file rootname $::env(REPORT)].annotation
set stream [open [file rootname $::env(REPORT)].annotation]
set annotation [read $stream]
close $stream
set counts [unannotated_drivers $annotation]
if {$counts eq ""} {
  fail "cannot read the annotation report"
}
lassign $counts missing open

set report [open $::env(REPORT) w]
puts $report "# hand-off parasitics at $corner against [file tail $handoff/angara_dsk.v]"
puts $report "top: [file tail $top_spef], partitions: [file tail $partition_spef] under $partitions"
puts $report "instances [llength [get_cells -hierarchical *]], nets [llength [get_nets -hierarchical *]]"
puts $report "drivers without parasitics $missing, open outputs of spare and revision cells $open"
close $report
if {$missing > 0} {
  fail "$missing drivers lack parasitics, see [file rootname $::env(REPORT)].annotation"
}
puts "PASS handoff_read_spef: $corner, every driver annotated"
