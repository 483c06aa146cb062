# =============================================================================
# eco_function.toml    Extra bench and faults of release 2.2.1
# =============================================================================

# -----------------------------------------------------------------------------
# Extra bench
# -----------------------------------------------------------------------------

# The copy that eco/counter_clear_extra_tb.patch makes in build/eco, with
# the counter gate run of release 2.2.1
[[extra_bench]]
top      = "rs_encoder_extra_tb"
files    = ["build/eco/tests/rs_encoder_extra_tb.sv"]
plusargs = ["+test=ingress +seed=1", "+test=egress +seed=2", "+test=hazard +seed=3",
            "+test=skew +seed=4", "+test=gating +seed=5", "+test=counter_gates +seed=6"]

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/counter_clear_bits_swapped.patch"
build = "make eco-sources"
fails = "bench:run/test=counter_clear"

[[fault]]
patch = "tests/faults/counter_clear_mask_all.patch"
build = "make eco-sources"
fails = "bench:run/test=counter_clear"
