source flow/handoff_ports.tcl
set_thread_count $::env(THREADS)

# PARENT
# One instance of the top's abstract and timing model, each port wired to a
# parent port of the same name, so that the top's hand-off constraints apply
# as they stand.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(ABSTRACT)
# The SRAM libraries are read because the constraints' derates name their cells.
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_liberty $::env(MODEL)

# The abstract and the model must name the same signal pins.
set master [[ord::get_db] findMaster $::env(BLOCK)]
set abstract_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend abstract_pins [$mterm getName]
  }
}
set model_pins [lmap pin [get_lib_pins */$::env(BLOCK)/*] { get_property $pin name }]
set abstract_only [lmap pin $abstract_pins { if {$pin in $model_pins} continue; set pin }]
set model_only [lmap pin $model_pins { if {$pin in $abstract_pins} continue; set pin }]
if {[llength $abstract_only] || [llength $model_only]} {
  error "pins in the abstract only: [lrange $abstract_only 0 4]; in the model only: [lrange $model_only 0 4]"
}
puts "abstract and model: [llength $model_pins] signal pins each"

read_verilog $::env(PARENT_NETLIST)
link_design $::env(PARENT)

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
write_port_slacks $::env(PORT_SLACKS)
