# ---------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of sqm_chip
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift: the clock muxes give every domain clk, the reset synchronizers
# pass rst_n straight through and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# clk
# ---------------------------------------------------------------------------
create_clock -name clk -period 50.0 [get_ports clk]

# ---------------------------------------------------------------------------
# clk_rd and rd_clk
# ---------------------------------------------------------------------------
# The divider still runs in shift mode, but its flops reach no register:
# clk_rd is bypassed by its clock mux. rd_clk is still forwarded.
create_generated_clock -name clk_rd -source [get_ports clk] -divide_by 2 \
  [get_pins u_core.u_div_rd.u_buf/X]

create_generated_clock -name rd_clk -source [get_pins u_core.u_div_rd.u_buf/X] \
  -master_clock clk_rd -divide_by 1 [get_ports rd_clk]

# ---------------------------------------------------------------------------
# adc_clk and ring_clk
# ---------------------------------------------------------------------------
# Both are bypassed by their clock muxes in shift mode.
create_clock -name adc_clk  -period 33.333 [get_ports adc_clk]
create_clock -name ring_clk -period 100.0  [get_ports ring_clk]

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Board
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ---------------------------------------------------------------------------
# Tester ports (clk)
# ---------------------------------------------------------------------------
# Scan data enters on adc_i and leaves on rd_data[7:0]; every other port is
# held to the same 20 ns budget against clk.
set tester_inputs [get_ports {adc_i[*] adc_q[*] ring_din ring_load epoch rst_n}]
set_input_delay -clock clk -max 20.0 $tester_inputs
set_input_delay -clock clk -min 0.0  $tester_inputs

set tester_outputs [get_ports {rd_data[*] rd_valid rd_first ring_dout}]
set_output_delay -clock clk -max 20.0 $tester_outputs
set_output_delay -clock clk -min 0.0  $tester_outputs

# The forwarded clock pin itself carries clk_rd
set_output_delay -clock clk_rd 0.0 [get_ports rd_clk]
