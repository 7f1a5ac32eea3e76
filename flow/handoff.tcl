source flow/common.tcl
source flow/handoff_ports.tcl

set step $::env(HANDOFF_STEP)

# Timing sessions read one corner's libraries, the final database and the
# hand-off parasitics of that corner, which are sign-off's, with the clock trees
# built. Every driver with a load must have its wires; open outputs of adders
# and SRAMs, and input ports that nothing reads, have none.
proc load_final_timing {corner} {
  read_timing_views $corner
  read_db $::build_dir/final.odb
  read_spef $::env(SPEF)
  set ::clock_tree_built 1

  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found 0 partially} $report]} {
    error "drivers with part of their wires in $::env(SPEF): $report"
  }
  set loaded {}
  foreach name [split $report "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      if {$net eq ""} continue
    } else {
      error "unreadable line in the annotation report: $name"
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] drivers with loads have no wires in $::env(SPEF), such as [lrange $loaded 0 2]"
  }
}

# NETLISTS
if {$step eq "netlist"} {
  read_db $build_dir/final.odb
  write_verilog $::env(NETLIST)
  write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
}

# ABSTRACT
# The abstract's supply pins are the block's own terminals, which stop at the
# die edge. The straps on the supply pin layers are listed beside it, in
# microns, to stand in for them.
if {$step eq "abstract"} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)

  set straps [open $::env(STRAPS) w]
  puts $straps "net\tlayer\tx1\ty1\tx2\ty2"
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $::env(SUPPLY_PIN_LAYERS)} continue
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
        puts $straps [join [concat $name [[$box getTechLayer] getName] $corners] "\t"]
      }
    }
  }
  close $straps
}

# FLAT TIMING OF THE LAYOUT
if {$step eq "check_constraints"} {
  load_final_timing $::env(CORNER)
  read_sdc $::env(SDC_FILE)
  write_port_slacks $::env(PORT_SLACKS)
}

# TIMING MODEL
# As for the tile's views: the functional mode, one corner alone, and the
# constraints without their driving cells. HANDOFF_KEEP_DRIVERS keeps them, for
# a model to set against the proper one; the two have come out the same.
if {$step eq "model"} {
  set source [open $::env(SDC_FILE)]
  set text [read $source]
  close $source
  set model_sdc [open $::env(MODEL_SDC) w]
  foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line] || [info exists ::env(HANDOFF_KEEP_DRIVERS)]} {
      puts $model_sdc $line
    }
  }
  close $model_sdc

  load_final_timing $::env(CORNER)
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${level}_$::env(CORNER) $::env(MODEL)
}
