# Drivers without parasitics, from the text of report_parasitic_annotation
# -report_unannotated. Returns {missing open}: open outputs of spare and
# revision cells drive no wire, so they carry no parasitics and are counted
# apart. Returns an empty list when the report can't be read.
proc unannotated_drivers {annotation} {
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    return {}
  }
  set open 0
  set listing [lindex [regexp -inline {Found \d+ unannotated drivers\.\n((?: \S+\n)*)} $annotation] 1]
  foreach name [split [string trim $listing] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
      continue
    }
    # A pin without a net gives the timer's null object, not an empty list
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
      incr open
    }
  }
  return [list [expr {$unannotated - $open + $partial}] $open]
}
