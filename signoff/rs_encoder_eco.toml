# =============================================================================
# rs_encoder_eco.toml    Sign-off configuration of the release 1.1 ECO
# =============================================================================

include = ["signoff/rs_encoder.limits.toml", "signoff/rs_encoder.power.toml",
           "signoff/rs_encoder_eco.removed.toml"]
name    = "rs_encoder-eco"
design  = "eco/design.json"

[files]
synth = "build/eco/synth/rs_encoder.v"
def   = "build/eco/layout/final.def"
gds   = "build/eco/layout/final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rs_encoder_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rs_encoder_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched in the layout, and scan_en only selects them"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge_toggle", "u_ring.toggle_q"]
reason = "request and acknowledge toggles of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset ports, each through a two-flop reset synchronizer in both clock domains"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_address", "u_ring.request_data", "u_ring.request_write"]
reason = "request fields are held from the request toggle until the acknowledge, and the core reads them only after its synchronizer shows the toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_data", "u_regs.response_status"]
to     = ["u_ring.ring_out_data"]
reason = "the response is held from the acknowledge toggle until the next request, and the ring node reads it only after its synchronizer shows the acknowledge"

# -----------------------------------------------------------------------------
# Frozen layout of release 1.0
# -----------------------------------------------------------------------------

[frozen]
start  = "build/rs_encoder/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is an ECO on the routed layout of release 1.0, so no released cell may move. The cells that the ECO removed are listed in rs_encoder_eco.removed.toml"

# -----------------------------------------------------------------------------
# Goals of the ECO
# -----------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

# Twice the 1,006 cells by which the patched RTL's synthesis exceeds that of
# release 1.0 (65,592 against 64,586)
[[goal]]
figure = "cells_added"
max    = 2012

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/skew_read_swapped.patch"
build = "make eco-sources"
fails = "bench"
