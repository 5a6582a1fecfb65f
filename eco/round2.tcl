# ECO round 2, buffers behind unsized drivers

# Put a buffer beside each driver that still breaks the slew limit and has
# no larger size. On R26 the electrical repair of round 1 stopped on a
# missing global route (RSZ-0074), and an a221oi_1, the only size of its
# family, kept its net at 1.003 ns.
if {[eco_begin_round 2]} {
  buffer_slew_nets eco

  # Repair hold at both corners
  eco_repair_hold
  eco_end_round
}
