# ---------------------------------------------------------------------------
# func_scan.sdc : functional mode additions once scan flops exist
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Scan data
# ---------------------------------------------------------------------------
# Functional mode holds scan_en low, so no flop takes its scan input, and
# the chains join flops of every domain. The bound, half the 50 ns shift
# period, keeps the chain wires short; shift mode times them in full.
# The false path within one clock rests on the equivalence check (make
# equiv), which proves the stitched netlist equal to the RTL with scan_en
# held low, so no scan input reaches a flop in this mode.
set scan_data [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == SCD"]
set_max_delay 25.0 -ignore_clock_latency -to $scan_data
set_false_path -hold -to $scan_data
