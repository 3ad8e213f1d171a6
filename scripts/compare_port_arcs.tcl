# -----------------------------------------------------------------------------
# compare_port_arcs.tcl    timing view port arcs against the block
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set side    $::env(SIDE)
set sdc     $::env(SDC)
set figures $::env(FIGURES)
set faults  0

proc fault {kind text} {
  incr ::faults
  if {$::faults <= 40} {
    puts "FAULT $kind: $text"
  }
}

proc stop {text} {
  puts "FAULT input: $text"
  puts "port arc check ($::mode, $::corner): failed"
  exit 1
}

foreach file [concat $sdc [expr {$side eq "view" ? $figures : {}}]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# =============================================================================
# Port groups
# =============================================================================

set groups {
  capture     input  {cap_data[*] cap_valid[*]}
  fill_in     input  {fill_exp_data[*] fill_exp_valid fill_exp_last fill_stim_data[*] fill_stim_valid fill_stim_last}
  ahb_in      input  {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}
  scan_in     input  {scan_in[*]}
  reset_test  input  {rst_n scan_en test_mode}
  transmit    output {tx_data[*] tx_valid[*]}
  fill_ready  output {fill_exp_ready fill_stim_ready}
  ahb_out     output {hreadyout hresp hrdata[*]}
  irq         output {irq}
  scan_out    output {scan_out[*]}
}
set clock_ports {clk hclk}

# Worst of a group for each figure
set worst_of {setup max hold max late max early min}

# A view figure may differ from the block's by 1 % or 10 ps, whichever is
# more. At release 1.0 the largest difference was 6 ps, in the setup tables
# of the AHB inputs, and the outputs, where the view lumps the wire behind
# each port buffer into one capacitance, differed by 3 ps at most. 1 % stays
# below the 5 % derate, so a view that lost or doubled it fails, and 10 ps is
# a fifth of the 50 ps hold uncertainty that the chip adds at these ports.
set tolerance_ratio 0.01
set tolerance_floor 0.010

# =============================================================================
# Figures of every grouped port
# =============================================================================

# Setup and hold are the check margins that an input must meet at the pin,
# counted from the clock edge at the clock port: data delay less capture
# clock latency, plus the check. Late and early are the arrivals at an output
# launched by a register. Clocks are propagated, and ports see no driving
# cell, as in the view's own constraints. Path points count from the launch
# edge, so the figures do not depend on which clock the port delays name.
#
# The model's arcs are the earliest and latest arrival at each output and the
# largest margin at each input, over every path, with no reconvergence credit,
# since the model has no clock pin inside it to share a clock path with. Its
# delay tables hold no derate (this session applies it) and its check tables
# hold it. The block's constraints refer the port delays to a register clock
# pin inside the block, so each path gets its own credit, and the path with
# the least slack need not be the one with the extreme arrival. Credit is
# therefore turned off while the figures are taken. Every path into one
# endpoint then has the same required time, and the least-slack path there is
# the one with the earliest or latest arrival, or the largest margin.
proc port_figures {{result {}}} {
  sta::set_crpr_enabled 0
  set ports [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] 1
  }
  foreach {group direction patterns} $::groups {
    foreach port [get_ports -quiet $patterns] {
      set name [get_full_name $port]
      dict set ::grouped $name $group
      if {$direction eq "input"} {
        foreach path_side {max min} quantity {setup hold} {
          foreach end [find_timing_paths -from $port -path_delay $path_side -group_path_count 1000000 \
                         -endpoint_path_count 1] {
            if {[$end is_path_delay]} {
              dict set result [list $name bound -] 0.0
            }
            if {![$end is_check]} {
              continue
            }
            set points [get_property $end points]
            set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            set latency [expr {[$end target_clk_delay] * 1e9}]
            set check [expr {[$end margin] * 1e9}]
            set value [expr {$quantity eq "setup" ? $data - $latency + $check : $latency - $data + $check}]
            set key [list $name $quantity [get_name [$end target_clk]]]
            if {![dict exists $result $key] || $value > [dict get $result $key]} {
              dict set result $key $value
            }
          }
        }
      } else {
        foreach path_side {max min} quantity {late early} {
          foreach end [find_timing_paths -to $port -path_delay $path_side -group_path_count 1000000 \
                         -endpoint_path_count 1] {
            if {[$end is_path_delay]} {
              dict set result [list $name bound -] 0.0
            }
            if {![$end is_output_delay] || [dict exists $ports [get_full_name [get_property $end startpoint]]]} {
              continue
            }
            set value [get_property [lindex [get_property $end points] end] arrival]
            set key [list $name $quantity [get_name [get_property $end startpoint_clock]]]
            set previous [expr {[dict exists $result $key] ? [dict get $result $key] : ""}]
            if {$previous eq "" || ($quantity eq "late" ? $value > $previous : $value < $previous)} {
              dict set result $key $value
            }
          }
        }
      }
    }
  }
  return $result
}

# Every signal port but the clocks must be in one group
proc check_grouping {} {
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $::clock_ports && ![dict exists $::grouped $name]} {
      fault port "$name is in no port group"
    }
  }
}

set grouped [dict create]

# =============================================================================
# Block
# =============================================================================

# The final database, timed alone; its figures go to the view's session
if {$side eq "block"} {
  set_thread_count 1
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  read_sdc $sdc

  set block_figures [port_figures]
  check_grouping
  if {$faults > 0} {
    utl::error FLW 1251 "port arcs: $faults ports outside the groups"
  }

  set channel [open $figures w]
  dict for {key value} $block_figures {
    puts $channel [format "%s\t%s\t%s\t%.6f" {*}$key $value]
  }
  close $channel
  puts "port arcs: [dict size $block_figures] block figures of $mode at $corner written to $figures"
  exit 0
}

# =============================================================================
# View in a top of the same ports
# =============================================================================

set view $::env(LIBERTY)
if {![file readable $view]} {
  stop "cannot read $view"
}
if {[catch {read_liberty $view} message]} {
  stop "$view does not read: $message"
}
set library [file rootname [file tail $view]]
if {[llength [get_lib_cells -quiet $library/$design]] != 1} {
  stop "$view has no cell $design in library $library"
}

set buses [dict create]
set directions [dict create]
set scalars {}
foreach pin [get_lib_pins $library/$design/*] {
  if {[$pin is_bus]} {
    continue
  }
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    lappend scalars $name
    dict set directions $name $direction
  }
}

set work [file dirname $::env(RESULT)]
file mkdir $work
set netlist [file join $work ${design}_arcs_top_${mode}_${corner}.v]
set channel [open $netlist w]
set names [concat $scalars [dict keys $buses]]
puts $channel "module arcs_top ([join $names {, }]);"
foreach name $scalars {
  puts $channel "  [dict get $directions $name] $name;"
}
dict for {base bits} $buses {
  puts $channel "  [dict get $directions $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
}
puts $channel "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design arcs_top

# Clocks, derate and loads of the view's own constraints. The view's setup
# and hold tables already hold the derate and its delay arcs do not, so the
# derate acts on the delay arcs here as it would at the chip.
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set command ""
set taken [dict create]
foreach line $lines {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set word ""
  regexp {^\s*(\S+)} $command -> word
  if {$word in {create_clock set_timing_derate set_load}} {
    if {[catch {uplevel #0 $command} message]} {
      stop "$word from $sdc does not apply to the view: $message"
    }
    dict incr taken $word
  }
  set command ""
}
foreach word {create_clock set_timing_derate set_load} {
  if {![dict exists $taken $word]} {
    stop "$sdc holds no $word"
  }
}
set_propagated_clock [all_clocks]

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
# Port delays against one clock at a time, so that no path crosses between
# clocks of no common period. The arcs of the other clock are still timed
# from them, which the timer warns of (1010).
suppress_msg 1010
set view_figures {}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]
  set view_figures [port_figures $view_figures]
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock [all_outputs]
}
check_grouping

# =============================================================================
# Comparison
# =============================================================================

set block_figures [dict create]
set channel [open $figures]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
    close $channel
    stop "unreadable line in $figures: $line"
  }
  dict set block_figures [lrange $fields 0 2] [lindex $fields 3]
}
close $channel
if {[dict size $block_figures] == 0} {
  stop "$figures holds no figures"
}

# A port that the block bounds by a path exception (set_max_delay or a false
# hold path) has no clocked budget there, and the view's arcs of it are not
# compared.
set bounded [dict create]
dict for {key value} $block_figures {
  if {[lindex $key 1] eq "bound"} {
    dict set bounded [lindex $key 0] 1
  }
}

set rows [dict create]
foreach key [lsort -unique [concat [dict keys $block_figures] [dict keys $view_figures]]] {
  lassign $key port quantity clock
  if {![dict exists $grouped $port]} {
    fault port "$port of the block figures is no port of the view"
    continue
  }
  set group [dict get $grouped $port]
  if {[dict exists $bounded $port]} {
    dict set rows [list $group bound -] $port [list "" "" ""]
    continue
  }
  set row [list $group $quantity $clock]
  if {![dict exists $view_figures $key]} {
    fault missing "$port has a $quantity figure against $clock in the block, none in the view"
    dict set rows $row $port [list "" [dict get $block_figures $key] ""]
    continue
  }
  if {![dict exists $block_figures $key]} {
    fault missing "$port has a $quantity arc against $clock in the view, none in the block"
    dict set rows $row $port [list [dict get $view_figures $key] "" ""]
    continue
  }
  set view_value [dict get $view_figures $key]
  set block_value [dict get $block_figures $key]
  set difference [expr {$view_value - $block_value}]
  set limit [expr {max($tolerance_ratio * abs($block_value), $tolerance_floor)}]
  if {abs($difference) > $limit} {
    fault arc [format "%s %s against %s: view %.3f ns, block %.3f ns, %+.1f ps against a limit of %.1f ps" \
      $port $quantity $clock $view_value $block_value [expr {1000 * $difference}] [expr {1000 * $limit}]]
  }
  dict set rows $row $port [list $view_value $block_value $difference]
}
if {[dict size $rows] == 0} {
  fault missing "no port of any group has a figure"
}

# =============================================================================
# Table
# =============================================================================

set order [dict create]
set index 0
foreach {group direction patterns} $groups {
  dict set order $group [incr index]
}
proc row_order {first second} {
  set by_group [expr {[dict get $::order [lindex $first 0]] - [dict get $::order [lindex $second 0]]}]
  if {$by_group != 0} {
    return $by_group
  }
  string compare [lrange $first 1 end] [lrange $second 1 end]
}

proc number {value format} {
  expr {$value eq "" ? "-" : [format $format $value]}
}

puts ""
puts "Port arcs of $mode at $corner, worst of each group in ns, difference in ps"
puts [format "%-11s %-6s %-5s %5s %9s %9s %8s %7s  %s" Group Figure Clock Ports View Block Largest Limit Verdict]
set channel [open $::env(RESULT) w]
puts $channel [join {mode corner group figure clock ports view_ns block_ns largest_ps limit_ps verdict} "\t"]
foreach row [lsort -command row_order [dict keys $rows]] {
  lassign $row group quantity clock
  set ports [dict get $rows $row]
  if {$quantity eq "bound"} {
    set fields [list $group bound - [dict size $ports] "" "" "" "" "not compared, bounded by an exception"]
  } else {
    set view_values {}
    set block_values {}
    set largest ""
    set limit ""
    set verdict pass
    dict for {port item} $ports {
      lassign $item view_value block_value difference
      if {$view_value eq "" || $block_value eq ""} {
        set verdict FAIL
        continue
      }
      lappend view_values $view_value
      lappend block_values $block_value
      if {$largest eq "" || abs($difference) > abs($largest)} {
        set largest $difference
        set limit [expr {max($tolerance_ratio * abs($block_value), $tolerance_floor)}]
      }
      if {abs($difference) > max($tolerance_ratio * abs($block_value), $tolerance_floor)} {
        set verdict FAIL
      }
    }
    set extreme [dict get $worst_of $quantity]
    set view_worst [expr {[llength $view_values] ? [tcl::mathfunc::$extreme {*}$view_values] : ""}]
    set block_worst [expr {[llength $block_values] ? [tcl::mathfunc::$extreme {*}$block_values] : ""}]
    set fields [list $group $quantity $clock [dict size $ports] $view_worst $block_worst \
      [expr {$largest eq "" ? "" : 1000 * $largest}] [expr {$limit eq "" ? "" : 1000 * $limit}] $verdict]
  }
  lassign $fields group quantity clock count view_worst block_worst largest limit verdict
  puts [format "%-11s %-6s %-5s %5d %9s %9s %8s %7s  %s" $group $quantity $clock $count \
    [number $view_worst %.3f] [number $block_worst %.3f] [number $largest %+.1f] [number $limit %.1f] $verdict]
  puts $channel [join [list $mode $corner $group $quantity $clock $count [number $view_worst %.4f] \
    [number $block_worst %.4f] [number $largest %.1f] [number $limit %.1f] $verdict] "\t"]
}
close $channel

if {$faults > 0} {
  puts "port arc check ($mode, $corner): $faults faults"
  exit 1
}
puts "port arc check ($mode, $corner): passed"
exit 0
