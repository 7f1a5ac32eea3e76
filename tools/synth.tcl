# SETTINGS FROM MAKE
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set rtl_files $::env(RTL_FILES)
set sdc_file $::env(SDC_FILE)
set black_boxes [expr {[info exists ::env(BLACK_BOXES)] ? $::env(BLACK_BOXES) : ""}]

set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' Liberty, in ns and pF, comes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

set_dont_use $::env(DONT_USE_CELLS)

# REGISTERS
# Registers keep their names, count and polarity, so that the scan chains, the
# equivalence check and the sign-off register mapping see the source's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables become integrated clock gates; the explicit gates of the source stay as written.
# Registers that the Makefile lists keep their enable multiplexer.
# A level may bound the register bits behind one inferred gate; the layout then
# builds a tree behind each gate.
set gating_options [list -cells $::env(CLOCK_GATE_CELL)]
set ungated [expr {[info exists ::env(UNGATED_REGISTERS)] ? $::env(UNGATED_REGISTERS) : ""}]
if {[llength $ungated]} {
  lappend gating_options -except $ungated
}
if {[info exists ::env(CLOCK_GATE_MAX_BITS)] && $::env(CLOCK_GATE_MAX_BITS) ne ""} {
  lappend gating_options -max_bits $::env(CLOCK_GATE_MAX_BITS)
}
set_clock_gating {*}$gating_options

# DESIGN
set read_options [list -top $design]
foreach module $black_boxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

# The stages and hints guide the equivalence check and leave the netlist as it is.
file delete -force $out_dir/hints
synthesize -effort medium -stages $out_dir/hints

# RESULTS
report_results > $out_dir/synth.results
report_cell_usage > $out_dir/synth.cells
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth.paths
write_netlist $out_dir/synth.v
write_hints $out_dir/hints
