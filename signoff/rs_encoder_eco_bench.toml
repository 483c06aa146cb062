# =============================================================================
# rs_encoder_eco_bench.toml    Function checks of release 2.2.1 alone
# =============================================================================

# Runs the design, bench, mutants and faults checks of the patched sources
# in build/eco (make eco-sources) before the ECO layout exists. The full
# configurations of release 2.2.1 include signoff/eco_function.toml too.
include = ["signoff/rs_encoder.limits.toml", "signoff/rs_encoder.power.toml", "signoff/eco_function.toml"]
name    = "rs_encoder-eco-bench"
design  = "eco/design.json"

[files]
synth = "build/eco/synth/rs_encoder.v"
def   = "build/eco/layout/final.def"
gds   = "build/eco/layout/final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched in the layout, and scan_en only selects them"
