# Hand-off constraints against the mode's own, at one corner
# With SIDE=original: openroad -no_init -no_splash -exit -threads 4, reading the mode's constraints with the sign-off procs and writing FIGURES.
# With SIDE=handoff: sta -no_init -exit -threads 4, reading SDC with the block's views only, comparing with FIGURES and writing LOG.
# LEVEL, MODE and CORNER are set for both.

# Settings live in their own namespace, since the constraints set global variables
namespace eval check {
  variable mode ?
  variable corner ?
  variable side ?
  # The hand-off names one reference register a clock for every corner, the
  # one nearest the mean at all of them, while the mode's own constraints
  # pick the nearest at each corner alone. That register lies up to 5.5 ps
  # from a corner's mean, so port slacks may differ by as much.
  variable tolerance 0.010
}

proc fail {message} {
  set line "FAIL handoff_sdc_read $check::mode $check::corner: $message"
  puts $line
  if {$check::side eq "handoff" && [info exists ::env(LOG)] && $::env(LOG) ne ""} {
    set stream [open $::env(LOG) w]
    puts $stream $line
    close $stream
  }
  exit 1
}

foreach name {LEVEL MODE CORNER SIDE FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
namespace eval check {
  variable level $::env(LEVEL)
  variable mode $::env(MODE)
  variable corner $::env(CORNER)
  variable side $::env(SIDE)
  variable figures $::env(FIGURES)
  variable original constraints/$level/$mode.sdc
  variable sdc $original
  variable top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/$level"}]
  variable netlist $top_build/final.v
  variable spef $top_build/final_$corner.spef
}
if {$check::side eq "handoff"} {
  foreach name {SDC LOG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  set check::sdc $::env(SDC)
} elseif {$check::side ne "original"} {
  fail "SIDE is $check::side, not original or handoff"
}
foreach path [list $check::sdc $check::netlist $check::spef] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Views of the corner
# Sign-off leaves blocks out of a clock's mean, which the procs see only
# through the LEF views, so the original side reads them too.
source flow/lib/kit.tcl
source flow/$check::level/setup.tcl
if {[catch {
  if {$check::side eq "original"} {
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    foreach master $block(macros) {
      read_lef [kit_macro_lef $master]
    }
    foreach part $block(partitions) {
      read_lef [kit_partition_lef $part]
    }
  }
  foreach lib [kit_corner_libs $block(macros) $check::corner $block(partitions)] {
    read_liberty $lib
  }
  read_verilog $check::netlist
  link_design $check::level
  read_spef $check::spef
} message]} {
  fail "cannot load the routed $check::level: $message"
}

# Original constraints, as sign-off reads them
if {$check::side eq "original"} {
  set ::clock_tree_built 1
  unset -nocomplain ::link_inputs_at_port
  if {[catch {read_sdc $check::sdc} message]} {
    fail "cannot read $check::sdc: $message"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $check::spef
}

# Hand-off constraints, with nothing from sign-off
# A warning usually means an object that the netlist lacks, and the timer then
# leaves a constraint out, so any warning fails the check. After an error the
# timer can crash, so the check stops at once.
if {$check::side eq "handoff"} {
  rename source plain_source
  proc source {path args} {
    error "the constraints source $path"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $check::sdc} message]
  set warnings [sta::redirect_string_end]
  rename source {}
  rename plain_source source
  puts -nonewline $warnings
  if {[string trim $warnings] ne ""} {
    fail "read_sdc $check::sdc warned: [lindex [split [string trim $warnings] \n] 0]"
  }
  if {$failed} {
    fail "read_sdc $check::sdc: $message"
  }
  if {[info commands at_mean_arrival] ne ""} {
    fail "$check::sdc brought back the sign-off procs"
  }
}

# Figures of this side
proc check::worst {group delay} {
  set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [get_property [lindex $ends 0] slack]
}

proc check::constrained {delay} {
  set pins {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    dict set pins [get_full_name [get_property $end endpoint]] 1
  }
  return [dict keys $pins]
}

# Reference pins as the timer holds them, from its own written SDC
proc check::references {} {
  variable figures
  variable side
  set written [file rootname $figures]_$side.sdc
  write_sdc -no_timestamp $written
  set stream [open $written]
  set found {}
  while {[gets $stream line] >= 0} {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set found $clock $pin 1
    }
  }
  close $stream
  return $found
}

# Latency of a register clock pin, midway between early and late
proc check::latency {clock pin} {
  set object [get_pins $pin]
  set early [get_property $object arrival_min_rise]
  set late [get_property $object arrival_max_rise]
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  expr {($early + $late) / 2 - $edge}
}

set check::groups {}
foreach group [sta::path_group_names] {
  foreach name {setup hold} delay {max min} {
    dict set check::groups [list $group $name] [check::worst $group $delay]
  }
}
set check::ends [dict create setup [check::constrained max] hold [check::constrained min]]
set check::pins [check::references]

if {$check::side eq "original"} {
  set stream [open $check::figures w]
  dict for {key slack} $check::groups {
    puts $stream [join [list group {*}$key $slack] \t]
  }
  dict for {name pins} $check::ends {
    foreach pin $pins {
      puts $stream [join [list end $name $pin] \t]
    }
  }
  dict for {clock found} $check::pins {
    puts $stream [join [list mean $clock [mean_clock_arrival $clock]] \t]
    foreach pin [dict keys $found] {
      puts $stream [join [list reference $clock $pin [check::latency $clock $pin]] \t]
    }
  }
  close $stream
  puts "WROTE $check::figures"
  exit 0
}

# Figures of the original side
if {![file readable $check::figures]} {
  fail "cannot read the original constraints' figures $check::figures"
}
set theirs [dict create groups {} ends {} means {} pins {}]
set stream [open $check::figures]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    group {
      dict set theirs groups [lrange $fields 1 2] [lindex $fields 3]
    }
    end {
      dict set theirs ends [lindex $fields 1] [lindex $fields 2] 1
    }
    mean {
      dict set theirs means [lindex $fields 1] [lindex $fields 2]
    }
    reference {
      dict set theirs pins [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    }
    default {
      close $stream
      fail "cannot read line '$line' of $check::figures"
    }
  }
}
close $stream
if {![dict size [dict get $theirs groups]]} {
  fail "$check::figures holds no path groups"
}

# Comparison
set problems {}
set report [list "$check::level $check::mode at $check::corner: $check::sdc against $check::original" ""]

lappend report "Constrained endpoints (original, hand-off)"
foreach name {setup hold} {
  set mine [dict create]
  foreach pin [dict get $check::ends $name] {
    dict set mine $pin 1
  }
  set count 0
  set lost {}
  if {[dict exists $theirs ends $name]} {
    set count [dict size [dict get $theirs ends $name]]
    foreach pin [dict keys [dict get $theirs ends $name]] {
      if {![dict exists $mine $pin]} {
        lappend lost $pin
      }
    }
  }
  lappend report [format "  %-6s %6d %6d" $name $count [dict size $mine]]
  if {[llength $lost]} {
    lappend problems "[llength $lost] $name endpoints unconstrained, first [lindex $lost 0]"
  }
}
lappend report ""

lappend report "Reference pins, offset from the clock's mean arrival at the registers (ps)"
foreach clock [lsort -unique [concat [dict keys $check::pins] [dict keys [dict get $theirs pins]]]] {
  set mean {}
  if {[dict exists $theirs means $clock]} {
    set mean [dict get $theirs means $clock]
  }
  if {[dict exists $theirs pins $clock]} {
    dict for {pin time} [dict get $theirs pins $clock] {
      lappend report [format "  %-9s original %-48s %+7.2f" $clock $pin [expr {($time - $mean) * 1000}]]
    }
  }
  if {![dict exists $check::pins $clock]} {
    lappend problems "$clock has no reference pin in $check::sdc"
    continue
  }
  foreach pin [dict keys [dict get $check::pins $clock]] {
    set offset ?
    if {$mean ne ""} {
      set offset [format %+7.2f [expr {([check::latency $clock $pin] - $mean) * 1000}]]
    }
    lappend report [format "  %-9s hand-off %-48s %7s" $clock $pin $offset]
  }
}
lappend report ""

lappend report "Worst slack (ns)"
lappend report [format "  %-14s %-5s %10s %10s %9s" group check original hand-off "diff ps"]
dict for {key slack} [dict get $theirs groups] {
  lassign $key group name
  set own missing
  if {[dict exists $check::groups $key]} {
    set own [dict get $check::groups $key]
  }
  set difference ""
  if {$own eq "missing"} {
    lappend problems "path group $group is missing"
  } elseif {$slack eq "none" || $own eq "none"} {
    if {$slack ne $own} {
      lappend problems "$name of $group: $slack against $own"
    }
  } else {
    set difference [format %+.1f [expr {($own - $slack) * 1000}]]
    if {abs($own - $slack) > $check::tolerance} {
      lappend problems "$name of $group differs by $difference ps"
    }
    set slack [format %.4f $slack]
    set own [format %.4f $own]
  }
  lappend report [format "  %-14s %-5s %10s %10s %9s" $group $name $slack $own $difference]
}
dict for {key slack} $check::groups {
  if {![dict exists $theirs groups $key]} {
    lappend problems "path group [lindex $key 0] is new"
  }
}
lappend report ""

if {[llength $problems]} {
  foreach problem $problems {
    lappend report "FAIL handoff_sdc_read $check::mode $check::corner: $problem"
  }
} else {
  lappend report "PASS handoff_sdc_read $check::mode $check::corner: read clean, same endpoints, every worst slack within [expr {round($check::tolerance * 1000)}] ps"
}
set stream [open $::env(LOG) w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]
if {[llength $problems]} {
  exit 1
}
