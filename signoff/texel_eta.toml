# ------------------------------------------------------------------
# texel_eta.toml
# Sign-off configuration of the texel_eta block
# ------------------------------------------------------------------

include = ["signoff/texel_eta.limits.toml", "signoff/texel_eta.bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/texel_eta/synth.v"
odb   = "build/texel_eta/final.odb"
gds   = "build/texel_eta/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/texel_eta_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/texel_eta_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "SDFH*/SE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# ------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------

# The main bench holds twelve runs, the most that it may have. Request
# rules around an iteration run as a further case of the same testbench.
[[extra_bench]]
top      = "texel_eta_tb"
files    = ["tb/texel_eta_tb.sv"]
plusargs = ["+test=requests +seed=13"]

# ------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage"]
modes  = ["func"]
reason = "rst_n is asynchronous and is synchronised to clk by reset_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage"]
modes  = ["func"]
reason = "ring_rst_n is asynchronous and is synchronised to ring_clk by reset_sync"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.rst_n_out", "u_ring_reset.rst_n_out"]
modes  = ["func"]
reason = "each domain sees the other's reset through a sync_2ff in core_requests"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_requests.u_answer_crossing.toggle", "u_core_requests.u_request_crossing.toggle",
          "u_core_requests.u_config_crossing.request_toggle", "u_core_requests.u_config_crossing.acknowledge_toggle",
          "u_core_requests.u_status_crossing.request_toggle", "u_core_requests.u_status_crossing.acknowledge_toggle"]
reason = "request and acknowledge toggles of cdc_toggle and cdc_bundle"

[[crossing]]
scheme = "qualified"
from   = ["u_core_requests.u_config_crossing.source_held", "u_core_requests.u_status_crossing.source_held"]
to     = ["u_core_requests.u_config_crossing.destination_data", "u_core_requests.u_status_crossing.destination_data"]
reason = "cdc_bundle loads its word only when a transfer starts outside reset, so the word is steady from the request toggle until the acknowledge returns or a reset abandons the transfer, and the destination copies it on the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_regs.request_op", "u_ring_regs.request_select", "u_ring_regs.request_address", "u_ring_regs.request_data"]
to     = ["u_core_requests.op", "u_core_requests.select", "u_core_requests.ring_read_addr", "u_core_requests.table_request_wdata"]
reason = "a split request is held in ring_regs while open, and core_requests copies it on the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core_requests.answer_data", "u_core_requests.answer_error", "u_core_requests.answer_done", "u_core_requests.answer_busy"]
to     = ["u_ring_regs.response", "u_ring_regs.request_error", "u_ring_regs.request_done", "u_ring_regs.request_busy"]
reason = "the answer is held in core_requests, and ring_regs copies it on the synchronised answer toggle"
