# -----------------------------------------------------------------------------
# g140_detail_place.tcl    spare clusters by register reach, then legality
# -----------------------------------------------------------------------------

source flow/g140_spare_place.tcl
source flow/detail_place.tcl
