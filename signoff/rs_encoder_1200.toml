# =============================================================================
# rs_encoder_1200.toml    Sign-off configuration of the 1.2 GHz grade
# =============================================================================

# The same layout as rs_encoder.toml, judged at core_clk 833.3 ps with the
# 1.2 GHz grade's limits, constraints and bench period.
include = ["signoff/rs_encoder_1200.limits.toml", "signoff/rs_encoder.power.toml"]
design  = "design_1200.json"

[files]
synth = "build/rs_encoder/synth/rs_encoder.v"
def   = "build/rs_encoder/layout/final.def"
gds   = "build/rs_encoder/layout/final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rs_encoder_1200_func.sdc"]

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
# Extra bench
# -----------------------------------------------------------------------------

[[extra_bench]]
top      = "rs_encoder_extra_tb"
files    = ["tests/rs_encoder_extra_tb.sv"]
plusargs = ["+test=ingress +seed=1", "+test=egress +seed=2", "+test=hazard +seed=3",
            "+test=skew +seed=4", "+test=gating +seed=5", "+test=counter_gates +seed=6",
            "+test=counter_clear +seed=7", "+test=counter_timing +seed=8"]

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/bank_map_shared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_write_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skew_read_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skew_gate_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skew_hold_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/queue_gate_pointer.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_gate_column_start.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/spare_gate_own_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/counter_clear_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/conflict_egress_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/request_unsynchronized.patch"
build = "make synth layout-1_floorplan && cp build/rs_encoder/layout/1_floorplan.def build/rs_encoder/layout/final.def"
fails = "crossings:synchroniser/u_regs.acknowledge_toggle"

# The counter clears and reads, caught by the extra bench's counter runs
[[fault]]
patch   = "tests/faults/counter_clear_swapped.patch"
command = "make sim-extra EXTRA_RUNS=counter_clear:7 EXTRA_PERIOD_NS=0.8333"
says    = "STRIPES cleared alone: STRIPES reads"

[[fault]]
patch   = "tests/faults/counter_clear_all.patch"
command = "make sim-extra EXTRA_RUNS=counter_clear:7 EXTRA_PERIOD_NS=0.8333"
says    = "clock gate of counter 1 passed an edge with no event and no clear"

[[fault]]
patch   = "tests/faults/counter_clear_event_kept.patch"
command = "make sim-extra EXTRA_RUNS=counter_timing:8 EXTRA_PERIOD_NS=0.8333"
says    = "clear_counters and enable 0: BEATS reads 4, expected 3"

[[fault]]
patch   = "tests/faults/counter_read_early.patch"
command = "make sim-extra EXTRA_RUNS=counter_timing:8 EXTRA_PERIOD_NS=0.8333"
says    = "STALLS read: STALLS reads"
