# -----------------------------------------------------------------------------
# write_flat_sdc.tcl    flat constraints of one mode and corner
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set sources $::env(SDC_FILES)
set output  $::env(OUTPUT)

# The physical netlist connects the cells' supply pins, which the cell
# Liberty does not list
suppress_message STA 201

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# =============================================================================
# Recording
# =============================================================================

# Every constraint command is recorded with its arguments as evaluated and
# the source lines that led to it, and is then passed on to the timer.
set recorded_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_sense set_sense set_timing_derate
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_driving_cell set_drive
  set_input_transition set_load set_fanout_load set_max_capacitance set_max_transition
  set_max_fanout set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_ideal_network set_ideal_latency
  set_ideal_transition set_max_time_borrow set_min_pulse_width set_data_check
  set_clock_gating_check set_operating_conditions set_wire_load_model group_path
}

# The project's constraint files that these source are read too, so that an
# exception set there keeps the comment above its line as its reason
set records {}
set source_lines [dict create]
set pending $sources
while {[llength $pending] > 0} {
  set pending [lassign $pending file]
  if {[dict exists $source_lines [file normalize $file]]} {
    continue
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  dict set source_lines [file normalize $file] $lines
  foreach line $lines {
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> included]} {
      lappend pending $included
    }
  }
}

# Comment lines directly above a source line, ruled lines left out
proc comment_above {file line} {
  set lines [dict get $::source_lines $file]
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match #* $text]} {
      break
    }
    if {[regexp {^#\s*[-=]{10,}$} $text]} {
      break
    }
    set block [linsert $block 0 $text]
  }
  return $block
}

# Ruled section title above a source line, as {line title lead}. A file
# without sections takes the description of its banner as the title, and the
# comment paragraphs under the banner as the lead.
proc section_above {file line} {
  set lines [dict get $::source_lines $file]
  for {set index [expr {$line - 2}]} {$index >= 2} {incr index -1} {
    if {[regexp {^#\s*={10,}$} [lindex $lines $index]]
        && [regexp {^#\s*={10,}$} [lindex $lines $index-2]]} {
      return [list [expr {$index - 1}] [string trim [string range [lindex $lines $index-1] 1 end]] {}]
    }
  }
  if {![regexp {^#\s*\S+\s{2,}(.+)$} [lindex $lines 1] -> description]} {
    error "$file has no banner"
  }
  set lead {}
  for {set index 3} {$index < [llength $lines]} {incr index} {
    set text [string trim [lindex $lines $index]]
    if {$text ne "" && ![string match #* $text]} {
      break
    }
    lappend lead $text
  }
  set title "[string toupper [string index $description 0]][string range $description 1 end]"
  return [list 0 $title [string trim [join $lead "\n"]]]
}

proc record {command arguments} {
  if {!$::recording} {
    return
  }
  set sites {}
  for {set level 1} {$level <= [info frame]} {incr level} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
      continue
    }
    set file [file normalize [dict get $frame file]]
    if {[dict exists $::source_lines $file]} {
      lappend sites [list $file [dict get $frame line]]
    }
  }
  if {[llength $sites] == 0} {
    error "$command was called from outside the constraint files"
  }

  # Comments name loop variables such as the launching clock
  set comments {}
  foreach site $sites {
    set text [join [comment_above {*}$site] "\n"]
    if {[catch {uplevel #0 [list subst -nocommands -nobackslashes $text]} resolved]} {
      set resolved $text
    }
    lappend comments $resolved
  }
  lappend ::records [list $command $arguments $sites $comments]
}

foreach command $recorded_commands {
  set origin [namespace origin ::$command]
  if {$origin ne "::$command"} {
    rename ::$command {}
  } else {
    rename ::$command ::unrecorded_$command
    set origin ::unrecorded_$command
  }
  # The timer reads the caller's frame as a list, so the body avoids {*}
  proc ::$command {args} [format {
    record %s $args
    uplevel 1 [linsert $args 0 %s]
  } $command $origin]
}

# =============================================================================
# Constraints
# =============================================================================

# Read as sign-off reads them, with the clock tree built
set ::clock_tree_built 1
set ::recording 1
foreach file $sources {
  uplevel #0 [list source $file]
}
set ::recording 0

# =============================================================================
# Flat file
# =============================================================================

set object_commands {
  Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
  LibertyCell get_lib_cells LibertyPort get_lib_pins
}

# Object lists become queries by full name, grouped by kind
proc object_queries {word} {
  set groups [dict create]
  foreach object $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type] || ![dict exists $::object_commands $type]} {
      return ""
    }
    set name [get_full_name $object]
    if {[regexp {[\s{}\\]} $name]} {
      error "object name \"$name\" cannot be written in braces"
    }
    dict lappend groups [dict get $::object_commands $type] $name
  }
  return $groups
}

# Tokens are joined into lines of at most about 100 characters. A token is
# a word, or one name of an object list with its query's brackets.
proc command_text {command arguments} {
  set tokens [list $command]
  foreach word $arguments {
    if {[string match _*_p_* [lindex $word 0]]} {
      set groups [object_queries $word]
      if {$groups eq ""} {
        error "$command: an argument mixes objects and other words"
      }
      set queries {}
      dict for {query names} $groups {
        lset names 0 "\[$query \{[lindex $names 0]"
        lset names end "[lindex $names end]\}\]"
        lappend queries $names
      }
      if {[llength $queries] > 1} {
        lset queries 0 0 "\[concat [lindex $queries 0 0]"
        lset queries end end "[lindex $queries end end]\]"
      }
      lappend tokens {*}[concat {*}$queries]
    } elseif {[string is double -strict $word] || [regexp {^[-\w.]+$} $word]} {
      lappend tokens $word
    } else {
      lappend tokens [list $word]
    }
  }

  set text [lindex $tokens 0]
  set width [string length $text]
  foreach token [lrange $tokens 1 end] {
    if {$width + 1 + [string length $token] > 100} {
      append text " \\\n    "
      set width 4
    } else {
      append text " "
      incr width
    }
    append text $token
    incr width [string length $token]
  }
  return $text
}

# Comment paragraph of about 79 characters a line
proc comment_text {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length $line] + 1 + [string length $word] > 79} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return [join $lines "\n"]
}

# Relative names of the sources for the header
set root [file normalize [pwd]]
set source_names [lmap file $sources {
  set name [file normalize $file]
  string map [list $root/ {}] $name
}]

# The helper behind the port budgets propagates every clock once the tree is
# built, so the flat file states that at the end of the clocks' section.
set clock_section ""
foreach item $records {
  if {[lindex $item 0] eq "create_clock"} {
    lassign [lindex $item 2 0] file line
    set clock_section [list $file [lindex [section_above $file $line] 0]]
  }
}
if {$clock_section eq ""} {
  error "the constraints create no clock"
}
set last_clock 0
for {set index 0} {$index < [llength $records]} {incr index} {
  lassign [lindex $records $index 2 0] file line
  if {[list $file [lindex [section_above $file $line] 0]] eq $clock_section} {
    set last_clock $index
  }
}

set name [file tail $output]
set channel [open $output w]
puts $channel "# [string repeat - 77]"
puts $channel "# $name    flat $mode constraints at $corner"
puts $channel "# [string repeat - 77]"
puts $channel ""
puts $channel [comment_text "Generated by scripts/write_flat_sdc.tcl from [join $source_names { and }]\
  on the final layout. Do not edit. Port budgets refer to the register whose clock arrives\
  nearest the mean arrival at this corner."]

set previous_sites {}
set sections_written {}
set index 0
foreach item $records {
  lassign $item command arguments sites comments

  # Section title of the outermost source line, once for each section
  lassign [lindex $sites 0] file line
  set section [section_above $file $line]
  set blank_done 0
  if {[list $file [lindex $section 0]] ni $sections_written} {
    lappend sections_written [list $file [lindex $section 0]]
    lassign $section title_line title lead
    puts $channel ""
    puts $channel "# [string repeat = 77]"
    puts $channel "# $title"
    puts $channel "# [string repeat = 77]"
    puts $channel ""
    if {$lead ne ""} {
      puts $channel $lead
      puts $channel ""
    }
    set blank_done 1
  }

  # Comments of each source line not shared with the command before
  foreach site $sites comment $comments {
    if {$site in $previous_sites || $comment eq ""} {
      continue
    }
    if {!$blank_done} {
      puts $channel ""
      set blank_done 1
    }
    foreach text [split $comment "\n"] {
      puts $channel $text
    }
  }
  if {$previous_sites eq "" && !$blank_done} {
    puts $channel ""
  }
  set previous_sites $sites

  puts $channel [command_text $command $arguments]

  if {$index == $last_clock} {
    puts $channel ""
    puts $channel "# The clock tree is built, so the clocks are propagated"
    puts $channel "set_propagated_clock \[all_clocks\]"
  }
  incr index
}
close $channel

puts "write_flat_sdc: $mode $corner, [llength $records] commands from [join $source_names {, }]"

# =============================================================================
# Reference timing
# =============================================================================

# The project's own constraints, as loaded above, give the figures that the
# flat file must reproduce in a session of its own
source [file join [file dirname [info script]] sdc_timing.tcl]
