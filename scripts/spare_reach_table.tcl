# -----------------------------------------------------------------------------
# spare_reach_table.tcl    delay added by a spare gate's distance
# -----------------------------------------------------------------------------

# A change through a spare gate runs from a net beside the register out to the
# spare and back. The path is a drive-1 gate, a wire of the given length to
# the spare, and a wire of the same length from the spare to the register's D
# pin, timed at the slow corner with the flow's wire RC for signal layers. The
# added delay is the arrival at D against that with the spare beside the
# register.

set work $::env(WORK_DIR)
file mkdir $work

# =============================================================================
# Wire RC
# =============================================================================

set channel [open $::env(RC_FILE)]
set text [read $channel]
close $channel
if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> r_per_um c_per_um]} {
  error "no set_wire_rc -signal line in $::env(RC_FILE)"
}

# =============================================================================
# Test path
# =============================================================================

set source_cell sg13g2_nand2_1
set spare_cells {sg13g2_nand2_2 sg13g2_xor2_1}
set netlist $work/spare_reach.v
set channel [open $netlist w]
puts $channel "module spare_reach (input clk, input a, input b, output q0, output q1);"
set index 0
foreach cell $spare_cells {
  puts $channel "  wire near_$index, far_$index;"
  puts $channel "  $source_cell source_$index (.A(a), .B(1'b1), .Y(near_$index));"
  puts $channel "  $cell spare_$index (.A(near_$index), .B(b), .[expr {[string match *xor* $cell] ? "X" : "Y"}](far_$index));"
  puts $channel "  sg13g2_sdfrbpq_1 capture_$index (.CLK(clk), .D(far_$index), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0),\
                  .Q(q$index));"
  incr index
}
puts $channel "endmodule"
close $channel

read_liberty $::env(LIBERTY)
read_verilog $netlist
link_design spare_reach
create_clock -name clk -period 10 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a b}]
set_input_transition $::env(INPUT_SLEW) [get_ports {a b}]
set_case_analysis 1 [get_ports b]

# Each wire loads its driver with its whole capacitance, and adds its Elmore
# delay to the load pin, R (C / 2 + C pin).
proc wire_delay {net load length} {
  global r_per_um c_per_um
  set resistance [expr {$r_per_um * $length}]
  set capacitance [expr {$c_per_um * $length}]
  set cell [get_property [get_cells [file dirname $load]] ref_name]
  set pin_cap [get_property [get_lib_pins */$cell/[file tail $load]] capacitance]
  set_load $capacitance [get_nets $net]
  expr {$resistance * ($capacitance / 2 + $pin_cap)}
}

proc arrival_at {index length} {
  set wires [expr {[wire_delay near_$index spare_$index/A $length] + [wire_delay far_$index capture_$index/D $length]}]
  set pin [get_pins capture_$index/D]
  find_timing_paths -to $pin -path_delay max
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) + $wires}
}

# =============================================================================
# Table and reach
# =============================================================================

set slack  $::env(SETUP_SLACK)
set margin $::env(MARGIN)
set derate $::env(DERATE)
set budget [expr {$slack - $margin}]
set step   $::env(STEP)

puts [format "%-8s %8s %8s %12s %12s" "distance" "wire R" "wire C" "added" "added"]
puts [format "%-8s %8s %8s %12s %12s" "um" "ohm" "fF" [lindex $spare_cells 0] [lindex $spare_cells 1]]
set base0 [arrival_at 0 0]
set base1 [arrival_at 1 0]
set reach 0
for {set length $step} {$length <= $::env(LONGEST)} {incr length $step} {
  set added0 [expr {([arrival_at 0 $length] - $base0) * (1 + $derate)}]
  set added1 [expr {([arrival_at 1 $length] - $base1) * (1 + $derate)}]
  puts [format "%-8d %8.0f %8.1f %9.3f ns %9.3f ns" $length [expr {$r_per_um * $length * 1000}] \
    [expr {$c_per_um * $length * 1000}] $added0 $added1]
  if {$added0 <= $budget} {
    set reach $length
  }
}

puts [format "budget: setup slack %.3f ns less a margin of %.3f ns = %.3f ns" $slack $margin $budget]
puts "reach: $reach um"
set channel [open $::env(REACH_FILE) w]
puts $channel $reach
close $channel
