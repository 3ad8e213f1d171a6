# -----------------------------------------------------------------------------
# spare_reach_table.tcl    delay added by a spare's distance, by kind
# -----------------------------------------------------------------------------

# A change through a spare gate runs from a net beside the register out to the
# spare and back. The path is a drive-1 gate, a wire of the given length to
# the spare, and a wire of the same length from the spare to the register's D
# pin, timed at the slow corner with the flow's wire RC for signal layers. The
# added delay is the arrival at D against that with the spare beside the
# register. A spare flop splits the path in two, so each of its halves has
# one wire: from the source gate to its D pin, and from its Q pin to the
# register.

set work $::env(WORK_DIR)
file mkdir $work

# =============================================================================
# Budgets
# =============================================================================

# Worst setup or recovery slack of the registers that each clock captures, in
# the sign-off timing of release 1.1 at the slow corner, as make spare-slack
# wrote it: one line of clock, check, slack and endpoint for each clock.
proc read_budgets {path margin} {
  if {![file readable $path]} {
    error "no slack file $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  puts "budgets from $path"
  set budgets [dict create]
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]} {
      error "unreadable line in $path: $line"
    }
    lassign $line clock role slack pin
    dict set budgets $clock [expr {$slack - $margin}]
    puts [format "  %-5s worst %s slack %.3f ns at %s, budget %.3f ns" $clock $role $slack $pin \
      [expr {$slack - $margin}]]
  }
  return $budgets
}

set budgets [read_budgets $::env(TIMING_REPORT) $::env(MARGIN)]
foreach clock $::env(CLOCKS) {
  if {![dict exists $budgets $clock]} {
    error "no register of clock $clock in $::env(TIMING_REPORT)"
  }
}

# =============================================================================
# Wire RC and limits
# =============================================================================

set channel [open $::env(RC_FILE)]
set text [read $channel]
close $channel
if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> r_per_um c_per_um]} {
  error "no set_wire_rc -signal line in $::env(RC_FILE)"
}

# Every input pin of these cells takes the library's default limit
set channel [open $::env(LIBERTY)]
set text [read $channel]
close $channel
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> max_transition]} {
  error "no default_max_transition in $::env(LIBERTY)"
}

# =============================================================================
# Test paths
# =============================================================================

set source_cell sg13g2_nand2_1
set capture_cell sg13g2_sdfrbpq_1
set flop_pins {.RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0)}

read_liberty $::env(LIBERTY)

# Each input pin of a spare gate gets a path of its own for every setting of
# the other inputs, tied in the netlist. A setting that blocks the pin gives
# no arrival and is dropped. A case is a list of wires {net load_pin} and the
# pin whose arrival is measured.
proc settings {count} {
  set result {{}}
  for {set number 0} {$number < $count} {incr number} {
    set next {}
    foreach setting $result {
      lappend next [concat $setting 0] [concat $setting 1]
    }
    set result $next
  }
  return $result
}

set kinds {}
set cases [dict create]
set body {}
set index 0
foreach {kind cell} $::env(SPARE_CELLS) {
  lappend kinds $kind
  set inputs {}
  set output ""
  foreach port [get_lib_pins */$cell/*] {
    set name [get_property $port name]
    set direction [get_property $port direction]
    if {$direction eq "output"} {
      set output $name
    } elseif {$direction eq "input" && $name ne "CLK"} {
      lappend inputs $name
    }
  }
  if {$output eq ""} {
    error "no output pin on $cell"
  }
  if {$kind eq "dff"} {
    lappend body "  wire near_$index, far_$index;"
    lappend body "  $source_cell source_$index (.A(a), .B(1'b1), .Y(near_$index));"
    lappend body "  $cell spare_$index (.CLK(clk), .D(near_$index), $flop_pins, .Q(far_$index));"
    lappend body "  $capture_cell capture_$index (.CLK(clk), .D(far_$index), $flop_pins, .Q(q_$index));"
    dict lappend cases $kind [list [list [list near_$index spare_$index/D]] spare_$index/D]
    dict lappend cases $kind [list [list [list far_$index capture_$index/D]] capture_$index/D]
    incr index
    continue
  }
  foreach input $inputs {
    set others [lsearch -all -inline -not -exact $inputs $input]
    foreach setting [settings [llength $others]] {
      set connections [list ".${input}(near_$index)"]
      foreach other $others value $setting {
        lappend connections ".${other}(1'b$value)"
      }
      lappend connections ".${output}(far_$index)"
      lappend body "  wire near_$index, far_$index;"
      lappend body "  $source_cell source_$index (.A(a), .B(1'b1), .Y(near_$index));"
      lappend body "  $cell spare_$index ([join $connections {, }]);"
      lappend body "  $capture_cell capture_$index (.CLK(clk), .D(far_$index), $flop_pins, .Q(q_$index));"
      dict lappend cases $kind [list [list [list near_$index spare_$index/$input] [list far_$index capture_$index/D]] \
        capture_$index/D]
      incr index
    }
  }
}

set outputs {}
for {set number 0} {$number < $index} {incr number} {
  lappend outputs "output q_$number"
}
set netlist $work/spare_reach.v
set channel [open $netlist w]
puts $channel "module spare_reach (input clk, input a, [join $outputs {, }]);"
puts $channel [join $body \n]
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design spare_reach
create_clock -name clk -period 10 [get_ports clk]
set_input_delay 0 -clock clk [get_ports a]
set_input_transition $::env(INPUT_SLEW) [get_ports a]

# =============================================================================
# Delay and slew of a case
# =============================================================================

# Each wire loads its driver with its whole capacitance and adds its Elmore
# delay to the load pin, R (C / 2 + C pin). The slew at the load pin grows by
# the wire's 20-80 % step response, ln 4 times that delay, in quadrature.
proc wire_load {net load length} {
  global r_per_um c_per_um
  set resistance [expr {$r_per_um * $length}]
  set capacitance [expr {$c_per_um * $length}]
  set cell [get_property [get_cells [file dirname $load]] ref_name]
  set pin_cap [get_property [get_lib_pins */$cell/[file tail $load]] capacitance]
  set_load $capacitance [get_nets $net]
  expr {$resistance * ($capacitance / 2 + $pin_cap)}
}

# Arrival at the case's end pin for a rising and a falling edge, and the
# worst slew at a load pin, in ns. An edge that does not reach the pin has no
# arrival.
proc measure {case length} {
  lassign $case wires end
  set delays {}
  foreach wire $wires {
    lappend delays [wire_load {*}$wire $length]
  }
  set pin [get_pins $end]
  find_timing_paths -to $pin -path_delay max
  set wire_delay [tcl::mathop::+ {*}$delays]
  set arrivals {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals [expr {$arrival + $wire_delay}]
    } else {
      lappend arrivals ""
    }
  }
  set slew 0
  foreach wire $wires delay $delays {
    set load [get_pins [lindex $wire 1]]
    set driver_slew [get_property $load slew_max]
    set slew [expr {max($slew, sqrt($driver_slew ** 2 + (log(4) * $delay) ** 2))}]
  }
  list $arrivals $slew
}

proc clear {case} {
  foreach wire [lindex $case 0] {
    set_load 0 [get_nets [lindex $wire 0]]
  }
}

# =============================================================================
# Table and reach
# =============================================================================

set margin $::env(MARGIN)
set derate $::env(DERATE)
set step   $::env(STEP)
set longest $::env(LONGEST)

# Added delay of each kind at each length, the worst of its cases, and the
# first length at which a slew or load limit breaks
set added [dict create]
set limit_at [dict create]
foreach kind $kinds {
  set live {}
  set bases {}
  foreach case [dict get $cases $kind] {
    set base [lindex [measure $case 0] 0]
    if {[lsearch -not -exact $base ""] >= 0} {
      lappend live $case
      lappend bases $base
    }
  }
  if {[llength $live] == 0} {
    error "no timed path through spare kind $kind"
  }
  for {set length $step} {$length <= $longest} {incr length $step} {
    set worst 0
    set slew 0
    foreach case $live base $bases {
      lassign [measure $case $length] arrivals case_slew
      foreach arrival $arrivals start $base {
        if {$arrival ne "" && $start ne ""} {
          set worst [expr {max($worst, ($arrival - $start) * (1 + $derate))}]
        }
      }
      set slew [expr {max($slew, $case_slew)}]
    }
    dict set added $kind $length $worst
    if {![dict exists $limit_at $kind]} {
      if {$slew > $max_transition} {
        dict set limit_at $kind [list $length max_transition]
      } elseif {[sta::max_capacitance_check_slack_limit] < 0} {
        dict set limit_at $kind [list $length max_capacitance]
      }
    }
    foreach case $live {
      clear $case
    }
  }
}

set header1 [format "%-8s %6s %6s" distance "wire R" "wire C"]
set header2 [format "%-8s %6s %6s" um ohm fF]
foreach kind $kinds {
  append header1 [format " %7s" $kind]
  append header2 [format " %7s" ns]
}
puts "\nadded delay, derated by [expr {round($derate * 100)}] %"
puts $header1
puts $header2
for {set length $step} {$length <= $longest} {incr length $step} {
  set row [format "%-8d %6.0f %6.1f" $length [expr {$r_per_um * $length * 1000}] [expr {$c_per_um * $length * 1000}]]
  foreach kind $kinds {
    append row [format " %7.3f" [dict get $added $kind $length]]
  }
  puts $row
}

# The reach is the longest length, in steps, below the first that breaks the
# budget or a limit
set lines {}
puts "\nreach by kind and clock"
puts [format "%-8s %-6s %8s  %s" kind clock "reach um" bound]
foreach kind $kinds {
  set limit_length [expr {$longest + $step}]
  set limit_name "longest length"
  if {[dict exists $limit_at $kind]} {
    lassign [dict get $limit_at $kind] limit_length limit_name
  }
  foreach clock $::env(CLOCKS) {
    set budget [dict get $budgets $clock]
    set reach 0
    set bound $limit_name
    for {set length $step} {$length < $limit_length} {incr length $step} {
      if {[dict get $added $kind $length] > $budget} {
        set bound [format "delay %.3f ns over %.3f ns at %d um" [dict get $added $kind $length] $budget $length]
        break
      }
      set reach $length
    }
    if {$bound eq $limit_name && [dict exists $limit_at $kind]} {
      set bound "$limit_name at $limit_length um"
    }
    if {$reach == 0} {
      error "spare kind $kind has no reach on $clock"
    }
    puts [format "%-8s %-6s %8d  %s" $kind $clock $reach $bound]
    lappend lines "$kind $clock $reach"
  }
}

set channel [open $::env(REACH_FILE) w]
puts $channel [join $lines \n]
close $channel
