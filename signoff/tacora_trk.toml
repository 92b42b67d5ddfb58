# ============================================================================
# tacora_trk.toml : sign-off configuration of tacora_trk
# ============================================================================
include = "signoff/tacora_trk.limits.toml"
design  = "design.json"

# clk_cfg is the divide-by-2 of the core PLL, edge-aligned at the pin
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The tester budgets of shift mode, a third of the shift period on each side
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.3]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Inserted by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the eight chains stitched after synthesis"

# The chains pass between clock trees through lockup latches.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Shift mode runs every flop on clk_scan; the reset inputs then reach the
# synchronizers as in func, with scan_en forcing no bypass.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n", "rst_port_n"]
modes  = ["shift"]
reason = "reset inputs are held inactive by the tester during shift"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "rst_port_n"]
modes  = ["func"]
reason = "asynchronous resets, each into the three-flop synchronizer of every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from   = ["g_ingress*u_fifo.wr_gray", "g_ingress*u_fifo.rd_gray",
          "g_ingress*u_fifo.wr_open", "g_ingress*u_fifo.rd_open",
          "u_crd_fifo.wr_gray", "u_crd_fifo.rd_gray", "u_crd_fifo.wr_open", "u_crd_fifo.rd_open",
          "g_decision*u_fifo.wr_gray", "g_decision*u_fifo.rd_gray",
          "g_decision*u_fifo.wr_open", "g_decision*u_fifo.rd_open",
          "g_decision*u_fifo.g_output_stage.departed_gray"]
reason = "Gray pointers, the departure count in Gray code, and the FIFO sides' open flags, each through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["ingress_block"]
reason = "level from the core that holds ingress and credit ready low during the core reset and the table sweep"

[[crossing]]
scheme = "qualified"
from   = ["g_ingress*u_fifo.storage", "u_crd_fifo.storage", "g_decision*u_fifo.storage"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"
