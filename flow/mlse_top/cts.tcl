source flow/common.tcl
load_stage place {slow fast}
set started [clock seconds]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, apart from
# the registers that launch and capture their data. Their clock pins are taken
# off before the tree is built, so that each SRAM's clock gate is a sink of the
# register tree, and go back on afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mlse_tile"} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks $pin $net
    $pin disconnect
  }
}
puts "clock tree: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off"

# PAIRED GATES
# Where the registers behind one gate take their data straight from the
# registers behind another (a slot's next word into its current word), the
# two gates stand on separate branches of the tree, and the derates of both
# branches fall on the hold check. Such a gate is moved beside the launching
# gate, so that the tree gives both the same leaf buffer.
proc gate_of_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc launching_flop {net} {
  foreach step {1 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return $driver
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set paired 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set out [[$gate findITerm GCLK] getNet]
  if {$out eq "NULL"} continue
  set counts [dict create]
  set flops 0
  foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set flop [$iterm getInst]
    if {![string match SDF* [[$flop getMaster] getName]]} continue
    incr flops
    set source [launching_flop [[$flop findITerm D] getNet]]
    if {$source eq ""} continue
    set other [gate_of_flop $source]
    if {$other eq "" || $other eq $gate} continue
    dict incr counts [$other getName]
  }
  if {$flops < 8} continue
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  if {$best eq "" || $most * 2 < $flops} continue
  set partner [$block findInst $best]
  lassign [$partner getLocation] x y
  $gate setLocation [expr {$x + [[$partner getMaster] getWidth]}] $y
  incr paired
}
detailed_placement
puts "clock tree: $paired register gates moved beside the gate that launches their data"

# CLOCK TREES
# clk reaches the eight tiles' clock pins, each with the tile's insertion delay
# from its timing view, and the top's own registers. hclk serves the AHB slave.
# The free-running part runs in every cycle whatever the load, so its leaf
# buffers take up to 16 sinks within 40 um, and the slew aim at SS leaves the
# clock pins under 50 ps at TT against sign-off's 60.
set_wire_rc -clock -layer M5
clock_tree_synthesis -apply_ndr root_only -max_skew $clock_skew_limit \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_slew $clock_slew_aim

foreach {pin net} $sram_clocks {
  $pin connect $net
}

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# An ICGx2 drove each SRAM's 26 fF clock pin with an 84 ps slew at FF, so the
# pin arrived up to 70 ps after the registers that write the SRAM, on top of
# the SRAM's own 50 ps hold, and repair spent some 5,000 buffers on the SRAM
# inputs. Each gate is sized up, and its clock input is moved up the register
# tree, a buffer at a time, while that brings the SRAM pin nearer the mean
# register arrival at FF.
proc fast_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin_name]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin_name"
  }
  expr {($early + $late) / 2}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set db [ord::get_db]
foreach {pin net} $sram_clocks {
  set gate [[net_driver $net] getInst]
  set name [[$gate getMaster] getName]
  if {[string match "ICGx2_*" $name]} {
    $gate swapMaster [$db findMaster [string map {ICGx2_ ICGx5_} $name]]
  }
}
estimate_parasitics -placement

set register_arrival [mean_clock_arrival clk fast]
foreach {pin net} $sram_clocks {
  set gate_clock [[[net_driver $net] getInst] findITerm CLK]
  for {set level 0} {$level < $sram_gate_levels} {incr level} {
    set late [expr {[fast_arrival [pin_name $pin]] - $register_arrival}]
    set buffer [net_driver [$gate_clock getNet]]
    if {$buffer eq "" || ![string match "clkbuf_*" [[$buffer getInst] getName]]} break
    set upper_net [[[$buffer getInst] findITerm A] getNet]
    set step [expr {[fast_arrival [pin_name $gate_clock]] - [fast_arrival [pin_name [[$buffer getInst] findITerm A]]]}]
    if {abs($late - $step) >= abs($late)} break
    $gate_clock disconnect
    $gate_clock connect $upper_net
    estimate_parasitics -placement
  }
  puts "clock tree: [pin_name $pin] [format %.1f [expr {[fast_arrival [pin_name $pin]] - $register_arrival}]] ps from the mean register arrival at FF"
}

# REPAIR
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin [expr {[info exists early_hold_margin] ? $early_hold_margin : $hold_margin}]
detailed_placement
check_placement

# RESULTS
estimate_parasitics -placement
save_stage cts
report_stage cts
report_clock_skew > $build_dir/reports/cts.skew
report_clock_latency > $build_dir/reports/cts.latency
write_summary cts $started
