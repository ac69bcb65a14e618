# -----------------------------------------------------------------------------
# lira_oct_common.toml  Modes, ports, crossings and views of lira_oct
# -----------------------------------------------------------------------------

# Seven-metal technology, derived at build time by scripts/make_platform.py
[platform]
lef = ["build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lira_oct.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lira_oct.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's fakeregfile models have other ports and its fakeram model ORs
# writes, so every master is simulated by the project's own model.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

# -----------------------------------------------------------------------------
# Functional ports in shift
# -----------------------------------------------------------------------------

# The specification's budgets name the functional ports in func only. Shift
# keeps the same budgets on them, so that no port goes unbounded there.

[[timing.port]]
name      = "op_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ack_*"
modes     = ["shift"]
input_ns  = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "cpl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan pins in func carry nothing, and keep 40% of the core period there.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# In shift the reset synchronizers are bypassed and the raw reset pins reach
# the registers like scan data, with the scan budget.
[[timing.port]]
name      = "rst_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement by the flow's own scripts"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_reset.stage_first"]
reason = "the core reset pin is asynchronous and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_ring_n"]
to     = ["u_ring_reset.stage_first"]
reason = "the ring reset pin is asynchronous and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_ring_reset.stage_second"]
reason = "the synchronized ring reset is passed to the core port as a status level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_q", "u_ring_node.u_core_port.acknowledge",
          "u_ring_node.u_core_port.busy_status", "u_ring_node.u_core_port.ready_status"]
reason = "four-phase request and acknowledge levels and the core status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_data_q", "u_ring_node.request_write_q", "u_ring_node.request_address_q"]
reason = "the ring side holds address, write flag and data while its request is high; the core port loads them after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_core_port.response_data"]
reason = "the core port holds the read data while its acknowledge is high; the ring side loads it after the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Feed points come from signoff/feed_points.toml; the workload is the bench's
# run named workload.
[power]
mode = "func"

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------

# make views writes these from the release database, and make views-commit
# copies them into views/.
[[rebuilt]]
committed = "views/lira_oct.lef"
built     = "build/views/lira_oct.lef"

[[rebuilt]]
committed = "views/lira_oct_ss.lib"
built     = "build/views/lira_oct_ss.lib"

[[rebuilt]]
committed = "views/lira_oct_tt.lib"
built     = "build/views/lira_oct_tt.lib"

[[rebuilt]]
committed = "views/lira_oct_ff.lib"
built     = "build/views/lira_oct_ff.lib"
