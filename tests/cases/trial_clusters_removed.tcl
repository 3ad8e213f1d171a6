# -----------------------------------------------------------------------------
# trial_clusters_removed.tcl    spare clusters taken from one trial register
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl
source scripts/spare_cells.tcl
source scripts/lp_common.tcl

set block [load_layout]
set region $::env(TRIAL_CASE_REGION)
set clock $::env(TRIAL_CASE_CLOCK)

set reach ""
set channel [open $::env(TRIAL_REACH)]
foreach line [split [read $channel] \n] {
  if {[lrange $line 0 1] eq [list dff $clock]} {
    set reach [lindex $line 2]
  }
}
close $channel
if {$reach eq ""} {
  error "no dff reach for $clock in $::env(TRIAL_REACH)"
}

set regions [layout_regions $block]
if {![dict exists $regions $region]} {
  error "the layout has no region $region"
}
set register [central_register [design_registers $block] $clock [dict get $regions $region]]
if {[llength $register] == 0} {
  error "region $region holds no $clock register"
}
lassign $register name - x y

# Each cluster with a spare flop within reach goes whole, ties included
set clusters {}
dict for {kind places} [spare_places $block 0] {
  foreach place $places {
    lassign $place spare_x spare_y cluster
    if {$kind eq "dff" && abs($spare_x - $x) + abs($spare_y - $y) <= $reach} {
      lappend clusters $cluster
    }
  }
}
set clusters [lsort -integer -unique $clusters]
if {[llength $clusters] == 0} {
  error "no spare flop lies within $reach um of $name"
}

foreach inst [$block getInsts] {
  if {[lindex [spare_fields [$inst getName]] 0] in $clusters} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_([0-9]{2})_tie_[0-9]+_net$} [$net getName] -> cluster] && [scan $cluster %d] in $clusters} {
    odb::dbNet_destroy $net
  }
}
puts [format "removed clusters %s, within %s um of %s (%s, %s)" \
  [join [lmap cluster $clusters {format %02d $cluster}] " "] $reach $name $region $clock]
write_def $::env(OUTPUT_DEF)
