# Shared steps of the gate-level checks

# Bad-input cases
# A case file holds lines of the form
#   connect INSTANCE PIN VALUE
# where INSTANCE is a register's name as in the RTL. The netlist instance is
# the one of that name, or of that name followed by a suffix that synthesis
# adds. Each line must hit exactly one instance across the netlists given,
# or the edit is refused.

proc case_edits {path} {
  set edits {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ne "connect"} {
      close $handle
      error "case $path: line not understood: $line"
    }
    lappend edits [lrange $line 1 3]
  }
  close $handle
  if {[llength $edits] == 0} {
    error "case $path holds no edit"
  }
  return $edits
}

# Edited copies of the netlists, whose paths are returned
proc case_apply {case_path netlists work} {
  set texts {}
  foreach netlist $netlists {
    set handle [open $netlist]
    lappend texts [read $handle]
    close $handle
  }

  foreach edit [case_edits $case_path] {
    lassign $edit instance pin value
    set hits {}
    for {set file 0} {$file < [llength $texts]} {incr file} {
      set text [lindex $texts $file]
      foreach {whole name} [regexp -all -indices -inline -line \
          {^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
        set found [string range $text {*}$name]
        if {[string index $found 0] eq "\\"} {
          set found [string range $found 1 end]
        }
        set rest [string range $found [string length $instance] end]
        if {[string equal -length [string length $instance] $instance $found] &&
            ($rest eq "" || ![regexp {^\w} $rest])} {
          lappend hits [list $file [lindex $whole 1]]
        }
      }
    }
    if {[llength $hits] != 1} {
      error "case $case_path: $instance matches [llength $hits] instances"
    }

    lassign [lindex $hits 0] file start
    set text [lindex $texts $file]
    set end [string first ";" $text $start]
    set body [string range $text $start $end]
    set count [regsub -all "\\.$pin\\(\[^()\]*\\)" $body ".$pin\($value\)" body]
    if {$count != 1} {
      error "case $case_path: $instance has $count pins $pin"
    }
    lset texts $file [string replace $text $start $end $body]
    puts "case: $instance $pin tied to $value"
  }

  set copies {}
  for {set file 0} {$file < [llength $netlists]} {incr file} {
    set copy [file join $work "case${file}_[file tail [lindex $netlists $file]]"]
    set handle [open $copy w]
    puts -nonewline $handle [lindex $texts $file]
    close $handle
    lappend copies $copy
  }
  return $copies
}

# Macro models for the netlists, after the kit's cell models
proc sim_models {netlists} {
  global env
  set sram_views $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  set models $env(SIM_CELL_MODELS)
  foreach netlist $netlists {
    set handle [open $netlist]
    set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $handle]]]
    close $handle
    foreach macro $macros {
      if {[string match RM_IHPSG13_1P_* $macro]} {
        set core $sram_views/RM_IHPSG13_1P_core_behavioral_bm_bist.v
      } else {
        set core $sram_views/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
      }
      foreach model [list $sram_views/$macro.v $core] {
        if {$model ni $models} {
          lappend models $model
        }
      }
    }
  }
  return $models
}

# File list of the run, which refuses a file it cannot read
proc sim_file_list {path files} {
  set handle [open $path w]
  foreach file $files {
    if {![file readable $file]} {
      close $handle
      error "cannot read $file"
    }
    puts $handle [file normalize $file]
  }
  close $handle
}

# Simulator run on a file list, with the command from SIM_RUN. The exit
# status and the output are returned, and the output is kept in the log.
proc sim_run {list log timeout_s} {
  global env
  file delete $log
  set start [clock seconds]
  set status [catch {exec timeout $timeout_s sh -c "$env(SIM_RUN) $list" > $log 2>@1}]
  puts "simulation took [expr {[clock seconds] - $start}] s, log in $log"
  set output ""
  if {[file readable $log]} {
    set handle [open $log]
    set output [read $handle]
    close $handle
  }
  return [list $status $output]
}
