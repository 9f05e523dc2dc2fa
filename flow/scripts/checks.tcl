# Checks that stop the flow: unconstrained endpoints, illegal macros and
# unconnected supplies

set faults {}
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Constraints
# The endpoint list also names pins that only a set_max_delay times, such as
# an asynchronous input into a partition's model. Those with a timed path
# are let through.
check_setup -unconstrained_endpoints -verbose > [stage_report unconstrained.rpt]
set report [open [stage_report unconstrained.rpt]]
set unconstrained {}
foreach line [split [read $report] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set objects [get_pins -quiet $name]
  if {$objects eq ""} {
    set objects [get_ports -quiet $name]
  }
  set timed 0
  if {$objects ne ""} {
    foreach path [find_timing_paths -to $objects -path_delay max -unconstrained] {
      if {[$path slack] < 1e29} {
        set timed 1
      }
    }
  }
  if {!$timed} {
    lappend unconstrained $name
  }
}
close $report
if {[llength $unconstrained]} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

# Macros
set core [$block_db getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies
set open_pins 0
foreach inst [$block_db getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins} {
  lappend faults "$open_pins unconnected supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [stage_report grid_$net.rpt]} message]} {
    lappend faults "supply net $net: $message"
  }
}

foreach fault $faults {
  puts "flow check: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] flow checks failed"
}
puts "flow checks: passed"
