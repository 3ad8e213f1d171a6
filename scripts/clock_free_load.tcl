# -----------------------------------------------------------------------------
# clock_free_load.tcl    clock net edges with their free load taken
# -----------------------------------------------------------------------------

source scripts/timing_corner.tcl
source scripts/spare_cells.tcl
source scripts/lp_common.tcl

set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

foreach name {TRIAL_CLOCKS TRIAL_REACH TRIAL_LOAD_REACH TRIAL_STUB_RC TRIAL_STUB_LAYERS TRIAL_EDGE_LIMIT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 1421 "free load: $name is not set"
  }
}
set limit $::env(TRIAL_EDGE_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
  utl::error FLW 1422 "free load: TRIAL_EDGE_LIMIT is no time in ns: $limit"
}
if {[catch {load_corner} block]} {
  utl::error FLW 1423 "free load: $block"
}

# =============================================================================
# Free load
# =============================================================================

# Stub length: the reach of one kind on one clock from the reach table
lassign $::env(TRIAL_LOAD_REACH) reach_kind reach_clock
set length ""
if {[catch {open $::env(TRIAL_REACH)} channel]} {
  utl::error FLW 1424 "free load: $channel"
}
foreach line [split [read $channel] \n] {
  if {[llength $line] == 3 && [lindex $line 0] eq $reach_kind && [lindex $line 1] eq $reach_clock} {
    set length [lindex $line 2]
  }
}
close $channel
if {![string is double -strict $length] || $length <= 0} {
  utl::error FLW 1425 "free load: no $reach_kind reach on $reach_clock in $::env(TRIAL_REACH)"
}

# Wire per micron, the mean of the stub layers, in kohm and pF as the flow
# sets them
if {[catch {open $::env(TRIAL_STUB_RC)} channel]} {
  utl::error FLW 1426 "free load: $channel"
}
set rc_text [read $channel]
close $channel
set layers $::env(TRIAL_STUB_LAYERS)
set r_sum 0.0
set c_sum 0.0
foreach layer $layers {
  set pattern "^\\s*set_layer_rc\\s+-layer\\s+$layer\\s+-resistance\\s+(\\S+)\\s+-capacitance\\s+(\\S+)"
  if {![regexp -line $pattern $rc_text -> r_layer c_layer]} {
    utl::error FLW 1427 "free load: no set_layer_rc line for $layer in $::env(TRIAL_STUB_RC)"
  }
  set r_sum [expr {$r_sum + $r_layer}]
  set c_sum [expr {$c_sum + $c_layer}]
}
set stub_r [expr {$r_sum / [llength $layers] * $length}]
set stub_c [expr {$c_sum / [llength $layers] * $length}]

# The spare clock buffer of the clusters, and its input pin
set buffer_masters {}
foreach inst [$block getInsts] {
  set fields [spare_fields [$inst getName]]
  if {[lindex $fields 1] eq "clkbuf"} {
    lappend buffer_masters [[$inst getMaster] getName]
  }
}
set buffer_masters [lsort -unique $buffer_masters]
if {[llength $buffer_masters] != 1} {
  utl::error FLW 1428 "free load: spare clock buffers of [llength $buffer_masters] kinds ([join $buffer_masters {, }]), not 1"
}
set buffer_master [lindex $buffer_masters 0]
set input ""
foreach mterm [[[ord::get_db] findMaster $buffer_master] getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
    set input [$mterm getName]
  }
}
set lib_pins [get_lib_pins -quiet */$buffer_master/$input]
if {[llength $lib_pins] == 0} {
  utl::error FLW 1429 "free load: no Liberty pin $buffer_master/$input"
}
set pin_c [get_property [lindex $lib_pins 0] capacitance]
set free_c [expr {$stub_c + $pin_c}]

# A single RC node ramps between the kit's slew thresholds in this many time
# constants
set channel [open [lindex $::env(LIB_FILES) 0]]
set lib_text [read $channel]
close $channel
if {![regexp {slew_lower_threshold_pct_rise\s*:\s*([0-9.]+)} $lib_text -> lower]
    || ![regexp {slew_upper_threshold_pct_rise\s*:\s*([0-9.]+)} $lib_text -> upper]} {
  utl::error FLW 1430 "free load: no slew thresholds in [lindex $::env(LIB_FILES) 0]"
}
set ramp [expr {log((100.0 - $lower) / (100.0 - $upper))}]

puts ""
puts [format "free load: %s/%s (%.4f pF) at %s um, the %s reach on %s" $buffer_master $input $pin_c $length \
        $reach_kind $reach_clock]
puts [format "stub on %s: %.1f ohm, %.4f pF, so %.4f pF joins each net at its driver" [join $layers /] \
        [expr {1000 * $stub_r}] $stub_c $free_c]

# =============================================================================
# Parasitics of the clock nets
# =============================================================================

# The timer's set_load on a net replaces the net's extracted parasitics with
# the lumped value alone. The load is therefore added to a copy of the net's
# D_NET, which is read in place of the sign-off one, and the sign-off one is
# read again once the net is timed.
proc plain_name {name} {
  string map {\\ ""} $name
}

# The free load joins a trunk net: one that a buffer drives, with two loads
# or more and no register among them. A leaf keeps its room for a register,
# and a net of one load is a feed, such as a clock gate's output to the
# buffer beside it or an SRAM clock feed.
proc trunk_net {net} {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal]} {
      incr loads
      set master [$inst getMaster]
      if {![$master isBlock] && ![string match sg13g2_buf_* [$master getName]] && [$master findMTerm GCLK] eq "NULL"
          && [$inst findITerm CLK] ne "NULL"} {
        return 0
      }
    }
  }
  expr {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] && $loads >= 2}
}

set clock_nets [dict create]
foreach clock $::env(TRIAL_CLOCKS) {
  if {[catch {clock_tree_nets $block $clock} nets]} {
    utl::error FLW 1431 "free load: $nets"
  }
  foreach net $nets {
    if {[trunk_net $net]} {
      dict set clock_nets [plain_name [$net getName]] [list $clock $net]
    }
  }
}
puts "[dict size $clock_nets] trunk nets take the free load"

set channel [open $::env(SPEF)]
set spef_lines [split [read $channel] \n]
close $channel
set header {}
set names [dict create]
set wanted [dict create]
set sections [dict create]
set part header
set current ""
foreach line $spef_lines {
  if {[string match {\*NAME_MAP*} $line]} {
    set part names
    continue
  }
  if {[regexp {^\*D_NET\s+(\S+)} $line -> token]} {
    set part nets
    set current [expr {[dict exists $wanted $token] ? $token : ""}]
    if {$current ne ""} {
      dict set sections $current [list $line]
    }
    continue
  }
  switch -- $part {
    header {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
        set c_unit [expr {$scale * ([string toupper $unit] eq "FF" ? 1e-3 : 1.0)}]
      }
      if {[string trim $line] ne ""} {
        lappend header $line
      }
    }
    names {
      if {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> token name]} {
        dict set names $token $name
        if {[dict exists $clock_nets [plain_name $name]]} {
          dict set wanted $token [plain_name $name]
        }
      }
    }
    nets {
      if {$current ne ""} {
        dict lappend sections $current $line
        if {$line eq "*END"} {
          set current ""
        }
      }
    }
  }
}
unset spef_lines
if {![info exists c_unit]} {
  utl::error FLW 1432 "free load: no *C_UNIT in $::env(SPEF)"
}

# Writes one net's D_NET with the names it uses, and with an extra ground
# capacitance in pF on its driver node unless that is 0
set scratch [file tempfile scratch_path clock_free_load.spef]
close $scratch

proc write_net {token extra} {
  set lines [dict get $::sections $token]
  set driver ""
  foreach line $lines {
    if {[regexp {^\*I\s+(\S+)\s+O(\s|$)} $line -> node] || [regexp {^\*P\s+(\S+)\s+I(\s|$)} $line -> node]} {
      set driver $node
    }
  }
  if {$driver eq ""} {
    error "the D_NET of [dict get $::names $token] has no driver"
  }
  set channel [open $::scratch_path w]
  puts $channel [join $::header \n]
  puts $channel "\n*NAME_MAP"
  foreach used [lsort -unique [regexp -all -inline {\*[0-9]+} [join $lines \n]]] {
    if {[dict exists $::names $used]} {
      puts $channel "$used [dict get $::names $used]"
    }
  }
  puts $channel ""
  set number 0
  set section ""
  set added [expr {$extra <= 0}]
  foreach line $lines {
    if {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> total] && $extra > 0} {
      set line "*D_NET $token [expr {$total + $extra / $::c_unit}]"
    }

    # The extra capacitance closes the CAP section, or opens one before the
    # net ends
    if {[string index $line 0] eq "*" && ![string match {\*[IP] *} $line]} {
      if {!$added && ($section eq "*CAP" || $line in {*RES *END})} {
        if {$section ne "*CAP"} {
          puts $channel "*CAP"
        }
        puts $channel "[incr number] $driver [expr {$extra / $::c_unit}]"
        set added 1
      }
      set section $line
    }
    regexp {^([0-9]+)\s} $line -> number
    puts $channel $line
  }
  close $channel
  if {!$added} {
    error "no place for the extra capacitance in the D_NET of [dict get $::names $token]"
  }
  read_spef $::scratch_path
}

# =============================================================================
# Edge with the free load
# =============================================================================

# Largest slew of rise and fall over some pins, with its pin
proc largest_slew {pins} {
  set largest 0.0
  set where -
  foreach pin $pins {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {[string is double -strict $slew] && $slew > $largest} {
        set largest $slew
        set where [get_full_name $pin]
      }
    }
  }
  list $largest $where
}

set token_of [dict create]
dict for {token name} $wanted {
  dict set token_of $name $token
}

set rows {}
set checked [dict create]
dict for {name entry} $clock_nets {
  lassign $entry clock net
  dict incr checked $clock
  if {![dict exists $token_of $name]} {
    fault "$name on $clock has no D_NET in $::env(SPEF)"
    continue
  }
  set token [dict get $token_of $name]

  set pins {}
  set driver_pins {}
  set driver -
  set master -
  foreach bterm [$net getBTerms] {
    set pin [sta::find_pin [$bterm getName]]
    lappend pins $pin
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver_pins $pin
      set driver [$bterm getName]
      set master port
    }
  }
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    lappend pins $pin
    if {[$iterm isOutputSignal]} {
      lappend driver_pins $pin
      set driver [get_full_name $pin]
      set master [[[$iterm getInst] getMaster] getName]
    }
  }

  set before [lindex [largest_slew $pins] 0]
  if {[catch {write_net $token $free_c} message]} {
    fault "$name: $message"
    continue
  }
  lassign [largest_slew $pins] with worst_pin
  set driver_slew [lindex [largest_slew $driver_pins] 0]
  write_net $token 0

  # The new pin hangs on the stub from the driver, an Elmore delay beyond
  # the driver's own edge
  set elmore [expr {$stub_r * ($stub_c / 2.0 + $pin_c)}]
  set estimate [expr {sqrt($driver_slew ** 2 + ($ramp * $elmore) ** 2)}]
  lappend rows [list $name $driver $master [load_count $net] $before $with $estimate $clock \
                  [expr {max($with, $estimate)}] $worst_pin]
}
file delete $scratch_path

# =============================================================================
# Report
# =============================================================================

set rows [lsort -real -decreasing -index 8 $rows]
puts ""
puts [format "Clock nets at %s with the free load, edges in ns, larger of rise and fall, against %.3f ns" \
        [file rootname [file tail $::env(SPEF)]] $limit]
set layout "%-36s %-44s %-14s %5s %7s %9s %8s"
puts [format $layout Net Driver Master Loads Before "With load" "New pin"]
foreach row [lrange $rows 0 9] {
  lassign $row name driver master loads before with estimate
  puts [format "%-36s %-44s %-14s %5d %7.3f %9.3f %8.3f" $name $driver $master $loads $before $with $estimate]
}

puts ""
set over {}
foreach row $rows {
  if {[lindex $row 8] > $limit} {
    lappend over $row
  }
}
foreach clock $::env(TRIAL_CLOCKS) {
  set count 0
  foreach row $over {
    if {[lindex $row 7] eq $clock} {
      incr count
    }
  }
  puts [format "%-5s %5d nets, %d over %.3f ns with the free load" $clock [dict get $checked $clock] $count $limit]
}
foreach row $over {
  lassign $row name driver master loads before with estimate - - worst_pin
  set counted [expr {$loads == 1 ? "1 load" : "$loads loads"}]
  fault [format "%s (driver %s, %s, %s): %.3f ns at %s with the free load, from %.3f ns, and %.3f ns at the new pin" \
          $name $driver $master $counted $with $worst_pin $before $estimate]
}

# =============================================================================
# Verdict
# =============================================================================

if {[llength $faults] > 0} {
  utl::error FLW 1433 "free load: [llength $faults] faults"
}
puts [format "free load: every clock net within %.3f ns with one more leaf buffer at %s um" $limit $length]
