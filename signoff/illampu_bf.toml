# ============================================================================
# illampu_bf.toml : sign-off configuration of illampu_bf
# ============================================================================

include = ["signoff/illampu_bf.limits.toml", "signoff/illampu_bf.power.toml"]

# One flat level of nine memories and 109,769 placed cells at LANES = 3,
# as counted in the whole sign-off run s3 on commit 7698ed0.
patience = 4

[files]
synth = "build/illampu_bf/synth/illampu_bf.v"
def   = "build/illampu_bf/final/illampu_bf.def"
gds   = "build/illampu_bf/final/illampu_bf.gds"

# ---------------------------------------------------------------- modes
# The first mode is the main one.

[[mode]]
name = "ais"
sdc  = ["constraints/ais.sdc"]

[[mode]]
name = "vde"
sdc  = ["constraints/vde.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros

# The layout and sign-off read run-time copies of the kit's views. The LEF
# adds a gate area to every input pin, so that antenna repair sees the
# wires into it. The typical Liberty, the memory's only view, holds every
# input to 0.5 ns, the view's default, which the timer applies to no input
# pin; the address and mask pins lose the 0.04 ns where their tables end,
# which no cell drives at the slow corner.

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/illampu_bf/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = { slow = "build/illampu_bf/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib", typical = "build/illampu_bf/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib", fast = "build/illampu_bf/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }

# ---------------------------------------------------------------- benches

# STATUS[6] needs plan changes at chosen cycles of an update, which the locked bench does not make.
[[extra_bench]]
top      = "update_cut_tb"
files    = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/bf_tb_apb.sv", "tb/bf_tb_west.sv", "tb/bf_tb_east.sv",
            "tests/update_cut/update_cut_tb.sv"]
plusargs = ["+test=flag", "+test=cut_write"]

# Weight writes against paused, cut and back-pressured snapshots and
# against rst_n, which the locked bench does not make.
[[extra_bench]]
top      = "weight_grant_tb"
files    = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/bf_tb_apb.sv", "tb/bf_tb_west.sv", "tb/bf_tb_east.sv",
            "tests/weight_grant/weight_grant_tb.sv"]
plusargs = ["+test=pause_write", "+test=pause_engine", "+test=backpressure_write", "+test=reset_write",
            "+test=cut_bypass", "+test=valid_late", "+test=framing_write"]

# Configuration writes at chosen cycles of a pass, a snapshot, an update
# and a state clear, which the locked bench does not make.
[[extra_bench]]
top      = "config_sample_tb"
files    = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/bf_tb_apb.sv", "tb/bf_tb_west.sv", "tb/bf_tb_east.sv",
            "tests/config_sample/config_sample_tb.sv"]
plusargs = ["+test=beam_shift", "+test=engine_config", "+test=cov_shift", "+test=noise_init"]

# A pass 0 after a cut bypass pass 0 of its channel, and BURST_CTRL
# writes while a snapshot's beams are decided, which the locked bench does
# not make.
[[extra_bench]]
top      = "burst_state_tb"
files    = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/bf_tb_apb.sv", "tb/bf_tb_west.sv", "tb/bf_tb_east.sv",
            "tests/burst_state/burst_state_tb.sv"]
plusargs = ["+test=cut_pass0", "+test=ctrl_whole"]

# First beats during engine updates, WEIGHT_DATA writes and the wait after
# a grant, which the locked bench does not make.
[[extra_bench]]
top      = "first_sample_tb"
files    = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/bf_tb_apb.sv", "tb/bf_tb_west.sv", "tb/bf_tb_east.sv",
            "tests/first_sample/first_sample_tb.sv"]
plusargs = ["+test=update_ais", "+test=update_vde", "+test=hold_sweep"]

# A grid search in which a cell is greater than its neighbours in its own
# row and is no maximum only by its neighbours in the row below, which the
# locked bench does not make.
[[extra_bench]]
top      = "grid_search_tb"
files    = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/bf_tb_apb.sv", "tb/bf_tb_west.sv", "tb/bf_tb_east.sv",
            "tests/grid_search/grid_search_tb.sv"]
plusargs = ["+test=cell_below"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low and reads no scan_in. The netlists are compared in functional mode with shift and test mode off."

# ---------------------------------------------------------------- structure

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are word-aligned and the slave decodes apb_paddr[11:2] only, as the register map states."

# ---------------------------------------------------------------- crossings

# The last flop of each scan chain drives scan_out in every mode. The
# chains are stitched by location, so their tails are named by the
# wildcard and the entry is bound to scan_out. It comes first, since a
# tail can also match a later entry.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["ais", "vde"]
reason = "The last flop of each scan chain drives scan_out. In the functional modes scan_out carries nothing that is sampled; the tester reads it only in shift mode, on scan_clk."

[[crossing]]
scheme = "synchroniser"
from   = ["chn_plan_ack", "dmd_plan_ack"]
reason = "The partners' plan acknowledges are asynchronous levels, each taken by a two-stage synchronizer in the control unit."

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.select_vde", "u_clkrst.u_plan_mux.a_on", "u_clkrst.u_plan_mux.b_on"]
reason = "Glitch-free clock mux: the core's select and the other leg's enable each reach a leg through their own two-stage synchronizer on that leg's clock, and each leg's enable returns to the core through a two-stage synchronizer in the control unit."

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.*.request", "u_regs.*.acknowledge"]
reason = "Configuration, status and command words cross by toggle handshakes, and each request and acknowledge toggle is taken by a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.*.held*", "u_regs.u_command.hold_*"]
reason = "Words held still by the sending side until acknowledged, and captured only when the synchronized request or acknowledge toggle enables the receiving register."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["ais", "vde"]
reason = "rst_n asserts asynchronously and is released through a two-flop reset synchronizer in the core and in each leg of the clock mux."

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["ais", "vde"]
reason = "presetn asserts asynchronously and is released through a two-flop reset synchronizer in the APB domain."

[[crossing]]
scheme = "reset"
from   = ["u_clkrst.u_core_reset.stage2", "u_clkrst.u_apb_reset.stage2"]
reason = "Each domain takes the other's reset through a two-flop reset synchronizer, so the handshakes return to idle when either side is reset."

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "Scan mode bypasses every reset synchronizer, so the tester's rst_n reaches the unscanned flops of both clock mux legs directly. The tester holds it inactive while those legs run."

# ---------------------------------------------------------------- power
# The power sources are the strap ends on the die edges, written by the
# floorplan stage into signoff/illampu_bf.power.toml.

# ---------------------------------------------------------------- goals
# Power on the sustained workload, 15 % below the 195.5 mW of release 1.1,
# with every other target of that release held.
[[goal]]
figure = "power_mw"
max = 166
