# ============================================================================
# eco_settings.tcl
# Settings of the metal-only ECO on spare cells
# ============================================================================

# ----------------------------------------------------------------------------
# Held-wiring route
# ----------------------------------------------------------------------------

# The touched and new nets are laid on M2 to M4 only, so that V4 and every
# mask above keep release 2.2's shapes. Every other net stays as it is.
set eco_bottom_layer       M2
set eco_top_layer          M4
set eco_drt_end_iterations 64
