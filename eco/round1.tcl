# ECO round 1, sizing

# Repair slew and load that the extraction shows, without the long-wire
# rule of the earlier stages. Where a net's global route misses a pin,
# rebuffering stops (RSZ-0074 on R19) and sizing the drivers stands in.
if {[eco_begin_round 1]} {
  if {[catch {repair_design -slew_margin $drv_margin -cap_margin $drv_margin} message]} {
    puts "eco: electrical repair stopped ($message), going on with sizing"
  }
  size_slew_drivers

  # Size up only. A net that repair buffers trades its extracted parasitics
  # for a global-route estimate, and pin swaps and buffers judged on that
  # estimate made R17's worst path 0.17 ns worse.
  repair_timing -setup {*}[eco_setup_options] -skip_buffering -skip_pin_swap -skip_gate_cloning

  # repair_timing leaves clock-gating checks out; size their paths here
  size_gating_paths $setup_margin

  # Repair hold at both corners
  eco_repair_hold
  eco_end_round
}
