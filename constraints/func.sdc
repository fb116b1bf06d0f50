# ---------------------------------------------------------------------------
# func.sdc : functional mode constraints of sqm_chip
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode holds the test pins low: the clock muxes pass the
# functional clocks and the scan flops take their D inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# clk
# ---------------------------------------------------------------------------
create_clock -name clk -period 8.333 [get_ports clk]

# The bounds of the crossings below that count in clk cycles take the period
# from the clock, so they follow it when it changes.
set clk_period [get_property [get_clocks clk] period]

# ---------------------------------------------------------------------------
# clk_rd and rd_clk
# ---------------------------------------------------------------------------
# The divide-by-two clock is defined on the divider's output buffer, not on
# the flop's own output, which the clock tree builder cannot start from.
create_generated_clock -name clk_rd -source [get_ports clk] -divide_by 2 \
  [get_pins u_core.u_div_rd.u_buf/X]

# Forwarded readout clock: rd_clk leaves from the divider ahead of the clk_rd
# tree, and the board times the readout bus against it at the pins.
create_generated_clock -name rd_clk -source [get_pins u_core.u_div_rd.u_buf/X] \
  -master_clock clk_rd -divide_by 1 [get_ports rd_clk]

# ---------------------------------------------------------------------------
# adc_clk and ring_clk
# ---------------------------------------------------------------------------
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
# Sample port (adc_clk)
# ---------------------------------------------------------------------------
set sample_inputs [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock adc_clk -max 14.0 $sample_inputs
set_input_delay -clock adc_clk -min 0.0  $sample_inputs

# ---------------------------------------------------------------------------
# Register ring (ring_clk)
# ---------------------------------------------------------------------------
set ring_inputs [get_ports {ring_din ring_load}]
set_input_delay  -clock ring_clk -max 50.0 $ring_inputs
set_input_delay  -clock ring_clk -min 0.0  $ring_inputs
set_output_delay -clock ring_clk -max 50.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_dout]

# ---------------------------------------------------------------------------
# Readout bus (rd_clk)
# ---------------------------------------------------------------------------
# The board captures on the rd_clk edge after launch, so data may lag rd_clk
# at the pins by 0 to 9.17 ns.
set readout_outputs [get_ports {rd_data[*] rd_valid rd_first}]
set_output_delay -clock rd_clk -max 7.5 $readout_outputs
set_output_delay -clock rd_clk -min 0.0 $readout_outputs

# The forwarded clock pin itself carries clk_rd
set_output_delay -clock clk_rd 0.0 [get_ports rd_clk]

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------
# rst_n asserts at once in every domain and is released through a reset
# synchronizer per domain. Its wire is bounded to one clk period, so the
# release reaches each first stage in time. Hold stays checked.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# epoch enters a two-flop synchronizer on adc_clk. Hold stays checked.
set_input_delay -clock adc_clk 0.0 [get_ports epoch]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports epoch]

# ---------------------------------------------------------------------------
# Crossings between adc_clk and clk
# ---------------------------------------------------------------------------
# Gray-coded FIFO pointers change one bit a step, and a pointer steps at
# most once a slot of four clk cycles (a pop) or once an adc_clk cycle (a
# write, at a sample rate of at most clk/4). Bounding every bit to one clk
# period keeps the spread between the bits, clock skew included, below the
# time between two steps, so a synchronizer catches the old or the new
# pointer and never a mix of two steps.
set write_pointer_sync [get_pins {u_core.u_sample_port.u_fifo.g_write_sync*.u_sync.sync_first*/D}]
set_max_delay $clk_period -ignore_clock_latency -to $write_pointer_sync
set_false_path -hold -to $write_pointer_sync

# The read pointer crosses back into adc_clk under the same rule.
set read_pointer_sync [get_pins {u_core.u_sample_port.u_fifo.g_read_sync*.u_sync.sync_first*/D}]
set_max_delay $clk_period -ignore_clock_latency -to $read_pointer_sync
set_false_path -hold -to $read_pointer_sync

# A FIFO word and the write pointer that releases it leave on one adc_clk
# edge. The first synchronizer stage can take the pointer at the next clk
# edge, the second stage one clk period later, and empty then falls. Where
# that cycle ends a slot, the pop at its end loads the word into the sample
# registers, two clk periods after the first stage took the pointer. The
# word must be there by then, less the setup of those registers and less
# the clock skew between storage and write pointer and between the first
# stage and the sample registers, which -ignore_clock_latency leaves out.
# The bound of one clk period, to which the check adds the setup, leaves the
# other period for that skew.
# Hold is not checked: the write side rewrites a word only after the pop
# that took it has crossed back through the read pointer's synchronizers.
set fifo_words [get_cells {u_core.u_sample_port.u_fifo.storage*}]
set_max_delay $clk_period -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]

# The sample-port soft reset from the register file asserts the adc_clk
# reset synchronizer at once and is released through it.
set sample_reset_sync [get_pins {u_core.u_rst_adc.sync_*/RESET_B}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $sample_reset_sync
set_false_path -hold -from [get_clocks clk] -to $sample_reset_sync

# ---------------------------------------------------------------------------
# Crossings between ring_clk and clk
# ---------------------------------------------------------------------------
# Request and acknowledge toggles each enter a two-flop synchronizer.
set request_sync [get_pins {u_core.u_reg_file.u_sync_request.sync_first*/D}]
set_max_delay 8.0 -ignore_clock_latency -to $request_sync
set_false_path -hold -to $request_sync

# The acknowledge toggle returns into ring_clk the same way.
set acknowledge_sync [get_pins {u_core.u_ring_stage.u_sync_acknowledge.sync_first*/D}]
set_max_delay 8.0 -ignore_clock_latency -to $acknowledge_sync
set_false_path -hold -to $acknowledge_sync

# The command stage stops shifting at the ring_clk edge before the one that
# toggles the request, and holds while ring_load is high until it loads the
# response. The register file takes the command two clk edges after the
# first synchronizer stage caught the toggle, so the stage has one ring_clk
# period (100 ns) plus two clk periods. The bound of 16 ns leaves the
# ring_clk period for setup and skew.
set ring_command [get_cells {u_core.u_ring_stage.stage*}]
set_max_delay 16.0 -ignore_clock_latency -from $ring_command -to [get_clocks clk]
set_false_path -hold -from $ring_command -to [get_clocks clk]

# The response is written one clk cycle before the acknowledge toggles and
# holds until the next command. The stage loads it at the second ring_clk
# edge after the first synchronizer stage caught the toggle, 200 ns, of
# which the bound of 16 ns leaves over 180 ns for setup and skew.
set ring_response [get_cells {u_core.u_reg_file.ring_response*}]
set_max_delay 16.0 -ignore_clock_latency -from $ring_response -to [get_clocks ring_clk]
set_false_path -hold -from $ring_response -to [get_clocks ring_clk]

# The stage's holding flag and ring_load itself qualify a request in clk,
# each through its own two-flop synchronizer. ring_load arrives up to 50 ns
# after ring_clk at the pin, so its bound adds one clk period to that.
set holding_sync [get_pins {u_core.u_reg_file.u_sync_holding.sync_first*/D}]
set_max_delay 8.0 -ignore_clock_latency -to $holding_sync
set_false_path -hold -to $holding_sync

# ring_load into its clk synchronizer, bounded from the pin
set ring_load_sync [get_pins {u_core.u_reg_file.u_sync_load.sync_first*/D}]
set_max_delay [expr {50.0 + $clk_period}] -ignore_clock_latency -from [get_ports ring_load] -to $ring_load_sync
set_false_path -hold -to $ring_load_sync
