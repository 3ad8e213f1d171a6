# -----------------------------------------------------------------------------
# spare_reach_cluster_removed.tcl    a cluster that one register needs, removed
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl
source scripts/spare_cells.tcl
source scripts/register_reach.tcl

set block [load_layout]
set reach_table [read_bin_reach $::env(REACH_FILE)]
set budgets     [read_register_budgets $::env(REGISTER_SLACK)]

# Of the registers that the check holds to a kind, the one whose nearest
# unused spare of that kind is the only one within its reach, and whose next
# spare lies farthest beyond it. Its cluster goes, so the check must name it.
set spares [spare_places $block]
set chosen ""
foreach register [design_registers $block] {
  lassign $register name clock x y
  set plain [string map {\\ {}} $name]
  if {![dict exists $budgets $plain]} {
    continue
  }
  lassign [dict get $budgets $plain] table_clock budget reason
  if {$reason ne "-"} {
    continue
  }
  foreach kind $::env(SPARE_KINDS) {
    if {$kind in $::env(SPARE_SHORT_KINDS) && $clock eq "clk"} {
      continue
    }
    set limit [reach_at $reach_table $kind $budget]
    set places [dict get $spares $kind]
    lassign [nearest_place $x $y $places] span cluster
    if {$limit == 0 || $span > $limit} {
      continue
    }
    set others [lsearch -all -inline -not -index 2 -exact $places $cluster]
    set next [lindex [nearest_place $x $y $others] 0]
    if {$next > $limit && ($chosen eq "" || $next - $limit > [lindex $chosen 0])} {
      set chosen [list [expr {$next - $limit}] $cluster $plain $kind $span $next $limit]
    }
  }
}
if {$chosen eq ""} {
  error "every register lies within its reach of two clusters, so no one cluster can be removed to fail it"
}
lassign $chosen excess cluster name kind span next limit
puts [format "removing cluster %02d: its %s spare is %.1f um from %s, the next %.1f um against %s um" \
  $cluster $kind $span $name $next $limit]
puts "register $name"

foreach inst [$block getInsts] {
  if {[lindex [spare_fields [$inst getName]] 0] eq $cluster} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match [format "spare_%02d_tie_*" $cluster] [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
write_def $::env(OUTPUT_DEF)
