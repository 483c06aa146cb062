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
set eco_drt_passes         3

# ----------------------------------------------------------------------------
# Change of release 2.2.1
# ----------------------------------------------------------------------------

# CONTROL bit 1 clears every counter and bit 2+n counter n alone. The clear
# terms enter the counters from the pending register and from bit 1 of the
# ring node's held request data, whose bits 2 to 6 are the selects.
set eco_pending_register   u_regs.clear_pending_q
set eco_select_register    {u_ring.request_data[%d]}
set eco_select_bits        {1 2 3 4 5 6}
set eco_counters           {0 1 2 3 4}
set eco_counter_pattern    {^u_regs\.gen_counter\[(\d+)\]\.}

# A larger cone means the netlist is not the one this change was made for.
set eco_cone_limit         1000

# ----------------------------------------------------------------------------
# Repair with spares
# ----------------------------------------------------------------------------

# Rounds of slew, load and hold repair before the stage gives up, the
# buffer masters preferred for each, the master and the fanout from which a
# new cell must be a strong one of its own function, the distance (um) from
# its sinks beyond which a strong AND2 or OR2 is made of two cells, the hold
# margin (ps) of the route stages, the slowest sink slew (ps at SS) that a
# new net may have on
# estimated wires, below the libraries' 320 ps, the farthest cluster centre
# (um from the cone's centre) whose spares serve, the extra distance (um)
# charged for each other function that a spare could serve, and the weight
# of an extra level on a path through released logic.
set eco_repair_rounds      4
set eco_strong_buffer      BUFx6f*
set eco_strong_master      *x2_*
set eco_strong_fanout      6
set eco_split_reach        8
set eco_hold_buffer        BUFx2_*
set eco_hold_margin        10
set eco_slew_limit         200
set eco_slew_margin        20
set eco_cluster_reach      26
set eco_flexibility_cost   4
set eco_level_cost         10

# ----------------------------------------------------------------------------
# Spare functions
# ----------------------------------------------------------------------------

# Cells that serve a function with their other inputs left on the tie-low
# net, as {function {master pin map} ...}, where a logical pin may take
# several of the cell's pins: AOI21 with B low is a NAND2 of A1 and A2, OAI21
# with A2 low a NAND2 of A1 and B, NOR2 with B low or AOI21 with A1 and A2
# low an inverter, a NAND2 with both inputs on one net an inverter too,
# AOI21 or AOI22 with each AND on one net a NOR2, AOI22 with B1 and B2 on
# one net an AOI21, XNOR2 with B low an inverter and XOR2 or OR2 with B low
# a buffer.
set eco_function_cells {
  NAND2 {NAND2 {A A B B} AOI21 {A A1 B A2} AOI22 {A A1 B A2} OAI21 {A A1 B B} OAI22 {A A1 B B1}}
  AND2  {AND2 {A A B B}}
  OR2   {OR2 {A A B B}}
  NOR2  {NOR2 {A A B B} AOI21 {A {A1 A2} B B} AOI22 {A {A1 A2} B {B1 B2}}}
  AOI21 {AOI21 {A1 A1 A2 A2 B B} AOI22 {A1 A1 A2 A2 B {B1 B2}}}
  INV   {INV {A A} XNOR2 {A A} NOR2 {A A} AOI21 {A B} NAND2 {A {A B}}}
  BUF   {BUF {A A} XOR2 {A A} OR2 {A A}}
}

