# -----------------------------------------------------------------------------
# global_place_done.tcl    channel density caps lifted, chains stitched
# -----------------------------------------------------------------------------

# The density caps over the bank channels only steer global placement. The
# legality check counts the channel's own firm cells under them as faults, so
# they go before legalization.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
utl::info FLW 1031 "Lifted $lifted channel density caps after global placement"

source flow/scan_stitch.tcl
