# -----------------------------------------------------------------------------
# lp_detail_place.tcl    spare clusters, then legality of the placement
# -----------------------------------------------------------------------------

source flow/lp_spare_place.tcl
source flow/detail_place.tcl
