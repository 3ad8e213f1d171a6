# -----------------------------------------------------------------------------
# spare_cluster_removed.tcl    1.2 base with one spare cluster taken out
# -----------------------------------------------------------------------------

source scripts/spare_cells.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

# The cluster that holds the nearest spare of the register and kind that lie
# farthest apart, so that its removal leaves that register out of reach
set spares [spare_places $block]
set worst ""
foreach register [design_registers $block] {
  lassign $register name clock x y
  dict for {kind places} $spares {
    lassign [nearest_place $x $y $places] span cluster
    if {$worst eq "" || $span > [lindex $worst 0]} {
      set worst [list $span $cluster $name $kind]
    }
  }
}
lassign $worst span cluster name kind
puts [format "removing cluster %02d, whose %s spare is %.1f um from %s" $cluster $kind $span $name]

foreach inst [$block getInsts] {
  if {[lindex [spare_fields [$inst getName]] 0] eq $cluster} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match [format "spare_%02d_tie_*" $cluster] [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
write_def $::env(DEF)
