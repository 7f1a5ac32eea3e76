# LAYOUT TOOL SETTINGS
# Options of laypnr's own, read by the flow's common setup.

proc hook_constraints {} {
  # The timer here lets a gate's inputs switch together, which sign-off's does
  # not: that read complex gates about 5 ps slower at most and 7 ps faster at
  # least, and out_ready's hold at SS passed here and failed at sign-off.
  set_joint_inputs 0

  # Every port keeps a buffer of its own, which sign-off asks for at each port.
  set_opt_config -keep_port_buffers 1

  # Repair would buffer every net into or over the tiles against crosstalk, which
  # sign-off does not time: at the top that took 6,900 buffers, 5% of the cell area.
  if {$::level eq "mlse_top"} {
    set_signoff_parts -noise_cures 0
  }

  # At 625 ps repair stopped where 1% of the period was worth 1.3% of area
  # (RSZ-9933), 18 to 48 ps short on the top's stream ports; at 20 it met them.
  set_opt_config -area_per_period 20
}
