# Constraints of one mode written out resolved, for a timer with the block's views only
# openroad -no_init -no_splash -exit -threads 4 flow/scripts/handoff_sdc.tcl, with LEVEL, MODE, CORNERS, SDC_PROCS and OUT set

proc fail {message} {
  puts "FAIL handoff_sdc: $message"
  exit 1
}

foreach name {LEVEL MODE CORNERS SDC_PROCS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corners $::env(CORNERS)
set procs [file normalize $::env(SDC_PROCS)]
set out $::env(OUT)
set sdc constraints/$level/$mode.sdc
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/$level"}]
set netlist $top_build/final.v
foreach path [concat $sdc $netlist $procs [lmap corner $corners { string cat $top_build/final_$corner.spef }]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Routed layout at every corner
# The LEF views come first so that the partitions and SRAMs are blocks, which
# the sign-off procs leave out of a clock's mean, as sign-off's own session does.
source flow/lib/kit.tcl
source flow/$level/setup.tcl
if {[catch {
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach master $block(macros) {
    read_lef [kit_macro_lef $master]
  }
  foreach part $block(partitions) {
    read_lef [kit_partition_lef $part]
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_corner_libs $block(macros) $corner $block(partitions)] {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog $netlist
  link_design $level
  foreach corner $corners {
    read_spef -corner $corner $top_build/final_$corner.spef
  }
} message]} {
  fail "cannot load the routed $level: $message"
}

# Sign-off form of the constraints
set ::clock_tree_built 1
unset -nocomplain ::link_inputs_at_port

# Words as the hand-off writes them
# Every SDC line is run twice: here, to build the timing state that the
# sign-off procs measure, and in the words interpreter, where each variable
# holds text and an object query stands as a token for its own text.
interp create words
words eval {catch {rename unknown {}}}
words alias unknown handoff::query
foreach command {at_mean_arrival mean_clock_arrival} {
  words alias $command handoff::take $command
}

namespace eval handoff {
  variable level $::level
  variable mode $::mode
  variable corners $::corners
  variable procs $::procs
  variable sdc $::sdc
  variable netlist $::netlist
  variable out $::out
  variable queries {}
  variable resolved {}
  variable taken {}
  variable lines {}
  variable blank 0
  variable comments 1
  variable file ""
  variable where ""
}

proc handoff::query {args} {
  variable queries
  lappend queries "\[[render $args]\]"
  return "\x01[expr {[llength $queries] - 1}]\x01"
}

proc handoff::render {words} {
  variable queries
  variable where
  set text {}
  foreach word $words {
    if {[regexp "^\x01(\[0-9\]+)\x01\$" $word -> index]} {
      lappend text [lindex $queries $index]
    } elseif {[string first \x01 $word] >= 0} {
      fail "$where: an object query is part of a longer word, which the hand-off cannot write"
    } else {
      lappend text [list $word]
    }
  }
  return [join $text]
}

# Sign-off procs, each answer kept as text for the words interpreter
proc handoff::wrap_procs {} {
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands ::$command] eq ""} {
      continue
    }
    if {[info commands ::signoff_$command] ne ""} {
      rename ::signoff_$command {}
    }
    rename ::$command ::signoff_$command
    interp alias {} ::$command {} ::handoff::resolve $command
  }
}

proc handoff::resolve {command clock args} {
  variable resolved
  variable taken
  variable where
  set ideal [lmap each [all_clocks] { if {[$each is_propagated]} continue; get_name $each }]
  set answer [signoff_$command $clock {*}$args]
  set propagated [lmap name $ideal { if {![[get_clocks $name] is_propagated]} continue; set name }]
  if {[llength $propagated]} {
    emit_blank
    emit_line "# The clock tree is built, so sign-off times these clocks propagated"
    emit_line [render [list set_propagated_clock [query get_clocks $propagated]]]
    emit_blank
  }
  if {$command eq "mean_clock_arrival"} {
    lappend resolved [list $command $clock $answer]
    return $answer
  }
  set text {}
  foreach {option value} $answer {
    switch -- $option {
      -clock {
        lappend text -clock $value
      }
      -reference_pin {
        set pin [get_full_name $value]
        lappend text -reference_pin [query get_pins $pin]
        lappend taken [list $clock $pin $where]
      }
      default {
        fail "$where: at_mean_arrival answered $option, which the hand-off does not know"
      }
    }
  }
  lappend resolved [list $command $clock $text]
  return $answer
}

proc handoff::take {command clock args} {
  variable resolved
  variable where
  set resolved [lassign $resolved first]
  lassign $first asked for answer
  if {$asked ne $command || $for ne $clock} {
    fail "$where: $command $clock was not resolved in the timing session"
  }
  return $answer
}

# Output, with blank lines collapsed
proc handoff::emit_line {line} {
  variable lines
  variable blank
  if {$blank && [llength $lines]} {
    lappend lines ""
  }
  set blank 0
  lappend lines $line
}
proc handoff::emit_blank {} {
  variable blank
  set blank 1
}

proc handoff::live {script} {
  variable where
  if {[catch {uplevel #0 $script} message]} {
    fail "$where: $message"
  }
}

proc handoff::as_words {script} {
  variable where
  if {[catch {words eval "list $script"} result]} {
    fail "$where: $result"
  }
  return $result
}

# One command, run and written
proc handoff::command {chunk} {
  variable procs
  variable where
  variable resolved
  variable comments
  regexp {^\s*(\S+)} $chunk -> name
  switch -- $name {
    set {
      live $chunk
      if {[catch {words eval $chunk} message]} {
        fail "$where: $message"
      }
    }
    source {
      set path [lindex [as_words $chunk] end]
      if {[file normalize $path] eq $procs} {
        live $chunk
        wrap_procs
      } else {
        emit_blank
        file_lines $path
        emit_blank
      }
    }
    foreach {
      set words [as_words $chunk]
      if {[llength $words] != 4} {
        fail "$where: only a foreach over one list is unrolled"
      }
      lassign $words - names values body
      if {[string first \x01 $values] >= 0} {
        fail "$where: foreach over object queries"
      }
      set outer $comments
      for {set at 0} {$at < [llength $values]} {incr at [llength $names]} {
        foreach name $names value [lrange $values $at [expr {$at + [llength $names] - 1}]] {
          live [list set $name $value]
          words eval [list set $name $value]
        }
        script $body
        set comments 0
      }
      set comments $outer
    }
    if {
      set words [lrange [as_words $chunk] 1 end]
      while {[llength $words]} {
        set words [lassign $words condition]
        if {[lindex $words 0] eq "then"} {
          set words [lrange $words 1 end]
        }
        set words [lassign $words body]
        if {[catch {uplevel #0 [list expr $condition]} true]} {
          fail "$where: $true"
        }
        if {$true} {
          script $body
          break
        }
        if {[lindex $words 0] eq "elseif"} {
          set words [lrange $words 1 end]
        } elseif {[lindex $words 0] eq "else"} {
          script [lindex $words 1]
          break
        } elseif {[llength $words] == 1} {
          script [lindex $words 0]
          break
        } elseif {[llength $words]} {
          fail "$where: cannot read this if"
        }
      }
    }
    default {
      if {[words eval [list info commands $name]] ne ""} {
        fail "$where: $name is a Tcl command, which the hand-off does not resolve"
      }
      live $chunk
      set words [as_words $chunk]
      if {[lindex $words 0] ne $name} {
        fail "$where: more than one command on a line"
      }
      emit_line [render $words]
    }
  }
  if {[llength $resolved]} {
    fail "$where: a resolved value was left unused"
  }
}

# Comments and blank lines as written, once for a loop
proc handoff::script {text} {
  variable where
  variable file
  variable comments
  set chunk ""
  set started 0
  set number [lindex [split $where :] end]
  foreach line [split [string trimright $text] \n] {
    if {$chunk eq ""} {
      set where $file:$number
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        if {$comments && $started} {
          emit_blank
        }
        incr number
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        if {$comments} {
          emit_line $trimmed
        }
        set started 1
        incr number
        continue
      }
    }
    append chunk $line \n
    set started 1
    incr number
    if {[info complete $chunk]} {
      set start $where
      command $chunk
      set where $start
      set chunk ""
    }
  }
  if {[string trim $chunk] ne ""} {
    fail "$where: the file ends inside a command"
  }
}

proc handoff::file_lines {path} {
  variable where
  variable file
  if {[catch {open $path} stream]} {
    fail "$where: $stream"
  }
  set text [read $stream]
  close $stream
  set outer [list $file $where [info script]]
  set file $path
  set where $path:1
  info script $path
  words eval [list info script $path]
  script $text
  lassign $outer file where previous
  info script $previous
  words eval [list info script $previous]
}

# Offset of a reference pin from its clock's mean arrival at one corner
proc handoff::offset {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[0-9.e+-\]+):(\[0-9.e+-\]+)" $text -> early late]} {
    fail "no arrival of $clock at $pin at the $corner corner"
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set mean [::signoff_mean_clock_arrival $clock $corner]
  format %+.2f [expr {(($early + $late) / 2 - $edge - $mean) * 1000}]
}

proc handoff::write_out {} {
  variable level
  variable mode
  variable corners
  variable sdc
  variable netlist
  variable out
  variable taken
  variable lines

  set offsets {}
  foreach entry $taken {
    lassign $entry clock pin site
    if {[dict exists $offsets "$clock $pin"]} {
      continue
    }
    dict set offsets "$clock $pin" [join [lmap corner $corners { string cat "$corner " [offset $clock $pin $corner] }] ", "]
    puts "REFERENCE $mode $clock $pin ($site) [dict get $offsets "$clock $pin"] ps"
  }

  set sha [lindex [exec sha256sum $netlist] 0]
  set header [list \
    "# $level, mode $mode, resolved for chip integration from $sdc" \
    "# Netlist $netlist, sha256 $sha" \
    "# Reference pins resolved on the routed layout and its parasitics, with the" \
    "# [join [lrange $corners 0 end-1] {, }] and [lindex $corners end] corners loaded together"]
  if {[dict size $offsets]} {
    lappend header \
      "# Sign-off times one corner a session and there takes the register nearest" \
      "# that corner's mean clock arrival. Here one register serves every corner," \
      "# off the mean by (ps):"
    dict for {key text} $offsets {
      lappend header "#   [join $key {  }]  $text"
    }
  }
  lappend header ""

  set stream [open $out.part w]
  puts $stream [join [concat $header $lines] \n]
  close $stream
  file rename -force $out.part $out
  puts "WROTE $out"
}

set handoff::where $sdc:1
handoff::file_lines $sdc
if {[llength $handoff::resolved]} {
  fail "$sdc: [llength $handoff::resolved] resolved values were never written"
}
handoff::write_out
