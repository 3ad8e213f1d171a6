# -----------------------------------------------------------------------------
# buffer_ports.tcl    miter of one line buffer, release 1.2 against 1.3
# -----------------------------------------------------------------------------

set buffer   $::env(BUFFER)
set released $::env(RELEASED_RTL)
set gated    $::env(GATED_RTL)
set miter    $::env(MITER)
set here     [file dirname [info script]]

set sram     RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib

# Macro ports and the clock gate cell
yosys read_liberty -lib $sram_lib
yosys read_verilog $here/clock_gate_cell.v

# =============================================================================
# Both releases of the buffer
# =============================================================================

# The consumer protocol assertions are left out, since the proof takes every
# input sequence.
foreach {version folder} [list released $released gated $gated] {
  set sources {}
  foreach name {csi2_pec_pkg clock_gate lb_sram line_buffer_control} {
    lappend sources $folder/$name.sv
  }
  lappend sources $folder/${buffer}_buffer.sv
  yosys read_slang --ignore-assertions --top ${buffer}_buffer {*}$sources
  yosys rename ${buffer}_buffer buffer_$version

  yosys cd buffer_$version

  # Read enables and the read data selects, for the read-valid
  yosys rename u_control.read_bank_delay read_bank_delay
  yosys rename u_control.read_buffer_delay read_buffer_delay
  yosys expose bank_enable buffer_read read_bank_delay read_buffer_delay

  # Each macro's DOUT becomes an input, which the miter shares between the
  # releases. The macros go, so their inputs are free.
  set bank 0
  foreach instance [list u_${buffer}0_bank0 u_${buffer}0_bank1 u_${buffer}1_bank0 u_${buffer}1_bank1] {
    yosys rename $instance.macro_dout macro_dout_$bank
    yosys expose -input macro_dout_$bank
    incr bank
  }
  yosys delete t:$sram

  yosys cd ..
}

# =============================================================================
# Miter
# =============================================================================

yosys read_verilog -formal -sv $here/buffer_ports.sv
yosys hierarchy -check -top buffer_ports
yosys check -assert
yosys write_rtlil $miter
