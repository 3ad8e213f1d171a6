# -----------------------------------------------------------------------------
# sram_clock_pin_off.tcl    clock pin of u_exp1_bank1 left unconnected
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl

set block [load_layout]
set sram  [$block findInst u_exp_buffer.u_exp1_bank1.u_macro]
[$sram findITerm A_CLK] disconnect

write_def $::env(DEF_OUT)
