# =============================================================================
# rs_encoder_1200_eco.toml    Release 2.2.1 ECO at the 1.2 GHz grade
# =============================================================================

# The same ECO layout as rs_encoder_eco.toml, judged at core_clk 833.3 ps
# with the 1.2 GHz grade's limits, constraints and bench period.
include = ["signoff/rs_encoder_1200.limits.toml", "signoff/rs_encoder.power.toml", "signoff/eco_function.toml"]
design  = "eco/design_1200.json"

# The reference is the patched RTL synthesized apart, so the equivalence
# check proves the rewired netlist against the change itself.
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
sdc  = ["constraints/rs_encoder_1200_func.sdc", "constraints/eco_gate_crossing.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rs_encoder_1200_shift.sdc"]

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
# Metal-only change
# -----------------------------------------------------------------------------

# The start is release 2.2's routed layout. Every cell stays where it is, so
# the base layers, pins, outline and clock tree are kept, and the change
# may touch the route's masks V1 to M4 alone, so M1 and V4 to V9 are held.
[frozen]
start  = "build/rs_encoder/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
