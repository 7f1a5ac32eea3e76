# LAYOUT TOOL SETTINGS
# Options of laypnr's own, read by the flow's common setup.

proc hook_constraints {} {
  # Every port keeps a buffer of its own, which sign-off asks for at each port.
  set_opt_config -keep_port_buffers 1
}
