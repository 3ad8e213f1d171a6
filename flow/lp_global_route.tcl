# -----------------------------------------------------------------------------
# lp_global_route.tcl    wire capacitance held to the extraction's
# -----------------------------------------------------------------------------

source flow/global_route.tcl

# On the first 1.3 layouts, sign-off's extraction gave nets of 300 um and
# more about 1.2 times the wire capacitance of the platform's layer figures,
# and up to 1.45 times on long nets in dense logic. The repair after global
# routing works on those figures, so it passed a frame sequencer path that
# sign-off timed at +0.06 ns against the flow's +0.7. The signal layers'
# capacitance is raised by the median for the repair and every later report,
# and the repair keeps a setup margin for the rest.
set scale $::env(LP_WIRE_CAP_SCALE)
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    incr scaled
  }
}
close $channel
if {$scaled != 4} {
  utl::error FLW 1341 "found $scaled of the four signal layers' figures in the platform's RC settings"
}
utl::info FLW 1342 "Signal layers' wire capacitance scaled by $scale for the repair after global routing"
