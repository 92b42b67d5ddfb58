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

# Reserved and fixed fields of the interface
[[allow]]
what   = "constant_output"
names  = ["cfg_bresp", "cfg_rresp", "dec0_data[61]", "dec0_data[62]", "dec0_data[63]",
          "dec1_data[61]", "dec1_data[62]", "dec1_data[63]"]
reason = "every AXI response is OKAY and decision bits 63 to 61 are reserved and 0 (Tacora-TRK interface, sections 2.2 and 4.1)"

[[allow]]
what   = "unread_input"
names  = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]",
          "crd_data[39]", "crd_data[40]", "crd_data[41]", "crd_data[42]", "crd_data[43]", "crd_data[44]", "crd_data[45]", "crd_data[46]", "crd_data[47]", "crd_data[48]", "crd_data[49]", "crd_data[50]", "crd_data[51]", "crd_data[52]", "crd_data[53]", "crd_data[54]", "crd_data[55]", "crd_data[56]", "crd_data[57]", "crd_data[58]", "crd_data[59]", "crd_data[60]", "crd_data[61]", "crd_data[62]", "crd_data[63]"]
reason = "registers are word aligned, so address bits 1 and 0 are ignored, and credit-return bits 63 to 39 are reserved (Tacora-TRK interface, sections 2.3 and 4.1)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Integration views
# ----------------------------------------------------------------------------
# The abstract and the timing models are committed, and each must equal the
# one that make views has just built from the final layout.
[[rebuilt]]
committed = "views/tacora_trk.lef"
built     = "$flow/views/tacora_trk.lef"

[[rebuilt]]
committed = "views/tacora_trk_*.lib"
built     = "$flow/views/tacora_trk_*.lib"

# The check of the views must refuse a damaged copy of each kind.
[[fault]]
name    = "views_pin_dropped"
build   = "python3 tests/faults/damage_views.py pin"
command = "make --no-print-directory views-check"
says    = "views: FAIL"
needs   = ["build/flow/views/tacora_trk.v", "build/flow/views/tacora_trk_ss.spef",
           "build/flow/views/tacora_trk_tt.spef", "build/flow/views/tacora_trk_ff.spef", "build/flow/final.gds"]

[[fault]]
name    = "views_size_wider"
build   = "python3 tests/faults/damage_views.py size"
command = "make --no-print-directory views-check"
says    = "differs from the GDS outline"
needs   = ["build/flow/views/tacora_trk.v", "build/flow/views/tacora_trk_ss.spef",
           "build/flow/views/tacora_trk_tt.spef", "build/flow/views/tacora_trk_ff.spef", "build/flow/final.gds"]

[[fault]]
name    = "views_corner_mixed"
build   = "python3 tests/faults/damage_views.py corner"
command = "make --no-print-directory views-check"
says    = "func FF model are not below"
needs   = ["build/flow/views/tacora_trk.v", "build/flow/views/tacora_trk_ss.spef",
           "build/flow/views/tacora_trk_tt.spef", "build/flow/views/tacora_trk_ff.spef", "build/flow/final.gds"]

[[fault]]
name    = "views_scan_untimed"
build   = "python3 tests/faults/damage_views.py untimed"
command = "make --no-print-directory views-check"
says    = "shift SS model has no arc on 1 of the 16 ports"
needs   = ["build/flow/views/tacora_trk.v", "build/flow/views/tacora_trk_ss.spef",
           "build/flow/views/tacora_trk_tt.spef", "build/flow/views/tacora_trk_ff.spef", "build/flow/final.gds"]

[[fault]]
name    = "views_sdc_sourced"
build   = "python3 tests/faults/damage_views.py sourced"
command = "make --no-print-directory views-check"
says    = "func SDC sources"
needs   = ["build/flow/views/tacora_trk.v", "build/flow/views/tacora_trk_ss.spef",
           "build/flow/views/tacora_trk_tt.spef", "build/flow/views/tacora_trk_ff.spef", "build/flow/final.gds"]
