# ---------------------------------------------------------------------------
# sqm_chip.toml : sign-off configuration of sqm_chip
# ---------------------------------------------------------------------------
include  = "signoff/sqm_chip.limits.toml"
design   = "design.json"
patience = 3

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
# The routed layout, with fill cells and metal fill, and its GDS with seal
# ring and fill
[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/10_route.def"
gds   = "build/flow/11_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Pads and SRAMs add their own Liberty at each corner. The kit has the
# SRAM's fast view only at -55 C, so the fast corner uses that view.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"]

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------
# The layout is built from the kit's own LEF views, whose via rules it uses.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Pad pins
# ---------------------------------------------------------------------------
# The board load of 10 pF lies above the output pads' Liberty limit of about
# 2 pF, but inside their delay tables, which reach 15 pF.
[[timing.macro_pin]]
name   = ["u_pad_rd_clk/pad", "u_pad_rd_valid/pad", "u_pad_rd_first/pad",
          "u_pad_rd_data_*/pad", "u_pad_ring_dout/pad"]
reason = "10 pF board load on the output pads, beyond their 2 pF Liberty limit but within their delay tables"

# ---------------------------------------------------------------------------
# Lane clock gates
# ---------------------------------------------------------------------------
# A gate held open or shut shows at no port, so a probe bound to every
# clock gate cell judges each lane's gated clock against the enable rule of
# the specification, edge by edge. A bench that binds into the design does
# not count at a release, so this one stands beside the design's own bench.
[[extra_bench]]
top       = "sqm_chip_tb"
files     = ["rtl/sqm_regs_pkg.sv", "tb/sqm_tb_pkg.sv", "tb/gate_probe.sv", "tb/ring_neighbour.sv",
             "tb/sqm_chip_tb.sv"]
timescale = "1ns/1ps"
defines   = ["FUNCTIONAL"]
plusargs  = ["+test=workload +gate_check", "+test=exact_cycles +gate_check"]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["epoch"]
reason = "outside pin, two-flop synchronizer on adc_clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "outside reset, asserted at once and released by a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers and the tester holds rst_n high while shifting"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_reg_file.sample_reset"]
reason = "sample-port soft reset from the register file, released by the adc_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_port.u_fifo.write_gray", "u_core.u_sample_port.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one two-flop synchronizer a bit"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_port.u_fifo.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring_stage.request", "u_core.u_reg_file.ring_acknowledge"]
reason = "ring request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring_stage.stage", "u_core.u_reg_file.ring_response"]
reason = "ring command and response, held while the toggle that qualifies them crosses"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_load"]
to     = ["u_core.u_reg_file.u_sync_load.sync_first"]
reason = "ring_load, timed against ring_clk at the stage, reaches clk only through its two-flop synchronizer to qualify a request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring_stage.waiting"]
reason = "the stage's holding flag qualifies a ring request in clk through a two-flop synchronizer"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test pins, held for a whole test and constant in each mode"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis; functional mode holds the test pins low"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Every supply net has chip ports on the bond pins of its own pads, and the
# drop is taken from them, where the bond wires land. Feed points at the
# ring nearest to each pad read the same drop (0.381% against 0.377% on
# VDD, runs/r04_supply_feed.rst), so no [power] sources are listed.

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# Release 1.3 does the work of release 1.2 (73.2 mW at the workload, run S11)
# for at least 30% less power
[[goal]]
figure = "power_mw"
max    = 51.2

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------
# Each case that the design review or a mutant survivor named has a run of
# the design's own testbench that fails on its fault
[[fault]]
patch = "tests/cases/faults/dump_sequence_neighbour.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/idle_start_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/now_from_operands.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/lane_enable_no_readout.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/prompt_stale_add.patch"
fails = "bench"

# A saturating word needs 1,398,102 samples of one integration, so its run
# stands beside the bench
[[fault]]
name    = "saturation_flag_lost"
build   = "patch -p1 -i tests/cases/faults/saturation_flag_lost.patch"
command = "make saturation"
says    = "channel 9: header 8900, model a900"

[[fault]]
name    = "saturation_wraps"
build   = "patch -p1 -i tests/cases/faults/saturation_wraps.patch"
command = "make saturation"
says    = "word 92: I 802c8000"
