# HAND-OFF FILES ONLY
# This reads what the integrator receives, and nothing of the layout:
# the kit's and the views' Liberty, the netlist, the SPEF and the constraints.
set step $::env(HANDOFF_STEP)

# Port budgets are resolved in openroad, as at sign-off, because they count from
# the mean clock arrival over the registers alone, and only its database tells
# the macros' clock pins from theirs. LEF_FILES names the abstracts for it.
if {[info exists ::env(LEF_FILES)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# Sign-off reads its own copy of some of the kit's files, which the hand-off
# carries in LIBERTY_DIR. Each is read in place of the kit's file of its name.
set copies [glob -nocomplain -directory $::env(LIBERTY_DIR) *.lib]
set used {}
foreach lib $::env(LIBERTY_FILES) {
  set copy [file join $::env(LIBERTY_DIR) [file tail $lib]]
  if {$copy in $copies} {
    lappend used $copy
    set lib $copy
  }
  read_liberty $lib
}
if {[llength $copies] && ![llength $used]} {
  error "no Liberty file of this run has its copy in $::env(LIBERTY_DIR)"
}
puts "Liberty as sign-off reads it: [llength $used] files from $::env(LIBERTY_DIR)"
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Fillers and taps have no Liberty and come in as black boxes. A black box with
# a connected pin is a cell whose Liberty is missing.
foreach instance [sta::network_leaf_instances] {
  if {[[$instance cell] liberty_cell] ne "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_nets -quiet -of_objects $pin] ne ""} {
      error "[get_full_name $instance] ([[$instance cell] name]) has no Liberty cell"
    }
  }
}

set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
if {$divider ne "/"} {
  error "$::env(SPEF) uses the divider '$divider', the netlist '/'"
}

# AS SIGN-OFF TIMES
# Sign-off reads the wires, then its constraints with the clock trees built, so
# that their port budgets count from the clock arrivals on those wires. It times
# on chip variation with the constraints' derates, every real clock propagated,
# and recovery, removal and clock gating checks on. It reads the wires again
# last, because a load set after they are reduced is not seen until then.
if {$step eq "constraints"} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
}
read_sdc $::env(SDC_FILE)
set_operating_conditions -analysis_type on_chip_variation
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

# ANNOTATION
# Every driver with a load must have its wires. Drivers with no load, such as
# unused outputs of adders and unread input ports, may have none. The timer's
# own capture is used for its reports, because with_output_to_variable catches
# only what Tcl prints.
proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

set report [report_text report_parasitic_annotation -report_unannotated]
if {![regexp {Found 0 partially} $report]} {
  error "nets with part of their wires in $::env(SPEF): [string range $report 0 400]"
}
set bare {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unreadable line in the annotation report: $line"
  }
  if {$net in {"" NULL}} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "[llength $bare] drivers with loads have no wires in $::env(SPEF), such as [lrange $bare 0 2]"
}

# CONSTRAINTS AS SIGN-OFF READS THEM
# The mode's constraints are written out with their reference registers, and
# the early and late clock arrival at each of those registers is recorded with
# the mean arrival of its clock, for the plain hand-off copy.
if {$step eq "constraints"} {
  write_sdc -digits 4 $::env(RAW_SDC)

  set source [open $::env(RAW_SDC)]
  set references {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $pin $clock
    }
  }
  close $source

  set arrivals [open $::env(ARRIVALS) w]
  puts $arrivals "kind\tclock\tpin\tearly_ps\tlate_ps"
  foreach clock [lsort -unique [dict values $references]] {
    puts $arrivals "mean\t$clock\t-\t[format %.4f [mean_clock_arrival $clock]]\t-"
  }
  dict for {pin clock} $references {
    set text [report_text report_arrival -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at the reference register $pin"
    }
    puts $arrivals "reference\t$clock\t$pin\t$early\t$late"
  }
  close $arrivals
}

# WORST SLACKS
# The paths are reported ahead of the searches below, because the timer crashes
# when it reports after their path ends have been taken into Tcl.
if {[info exists ::env(WORST_SLACKS)]} {
  report_checks -path_delay max -format full_clock_expanded -digits 2
  report_checks -path_delay min -format full_clock_expanded -digits 2
}

# Each side's worst path as text, so that no path end outlives its search.
proc worst_path {side} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
    }
  }
  if {$worst eq ""} {
    error "no $side path is timed"
  }
  return $worst
}

if {[info exists ::env(WORST_SLACKS)]} {
  set out [open $::env(WORST_SLACKS) w]
  puts $out "side\tslack_ps\tstartpoint\tendpoint"
  foreach side {max min} {
    lassign [worst_path $side] slack start end
    set total [expr {[sta::worst_slack_cmd $side] * 1e12}]
    if {abs($slack - $total) > 0.001} {
      error "the worst $side path has [format %.3f $slack] ps, the timer's worst slack is [format %.3f $total] ps"
    }
    puts $out [join [list $side [format %.4f $slack] $start $end] "\t"]
  }
  close $out
}

# PORT SLACKS
if {[info exists ::env(PORT_SLACKS)]} {
  source flow/handoff_ports.tcl
  write_port_slacks $::env(PORT_SLACKS)
}
