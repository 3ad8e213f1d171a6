# -----------------------------------------------------------------------------
# layout_used_spare.tcl    1.2 base with one spare flop put to use
# -----------------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]

# The first spare flop takes its D from the output of the first 1.1 register,
# as a metal-only change would, but joins no chain
set spare ""
set register ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$spare eq "" && [string match spare_*_dff_* [$inst getName]]} {
    set spare $inst
  } elseif {$register eq "" && $master eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]]} {
    set register $inst
  }
}
if {$spare eq "" || $register eq ""} {
  error "the layout holds no spare flop or no register"
}
set data [$spare findITerm D]
$spare setDoNotTouch 0
$data disconnect
$data connect [[$register findITerm Q] getNet]
puts "[$spare getName]/D now reads [[[$register findITerm Q] getNet] getName]"
write_def $::env(DEF)
