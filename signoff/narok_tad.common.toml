# ----------------------------------------------------------------------------
# narok_tad.common.toml
# Sign-off settings shared by every narok_tad database
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Port budgets not given by the specification
# ----------------------------------------------------------------------------

# Scan ports are test-only, and shift mode has no functional budget. Each has
# a fifth of its clock's period outside the block.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "raw reset pins, each sampled by its own two-flop synchroniser in its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.request", "u_core_regs.acknowledge", "u_core_regs.irq_level", "u_ingress.core_ready", "u_core_regs.core_active"]
reason = "bridge request and acknowledge levels, interrupt level and core status bits, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_write_data"]
reason = "request fields held stable from request rise to acknowledge rise and captured on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.response_read_data", "u_core_regs.response_error"]
reason = "response held stable from acknowledge rise until the next request and captured on the synchronised acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the 16 chains are inserted after floorplan and global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
