source flow/common.tcl

# HOLD BUFFER CHAINS
# Lists every chain of hold buffers (cells that hold repair named hold*) of a
# finished layout at FF, on the sign-off extraction given by SPEF_FILE: the
# chain's buffers, the pins it ends on, and for the worst hold path through
# each of them its launch and capture registers, the clock gate ahead of each
# and their clock arrivals. scripts/hold_classes.py sorts the chains into
# classes. Without SPEF_FILE the layout's own extraction stands in.
set stage $::env(STAGE)
load_clocked_stage $stage fast
if {[env_list SPEF_FILE] ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  extract_routed
}

set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock gate that a register's clock pin hangs under, through the tree's
# buffers and inverters; "free" for the free-running tree.
array set gate_cache {}
proc gate_above {iterm} {
  set net [$iterm getNet]
  set steps 0
  while {$net ne "NULL" && $steps < 64} {
    set name [$net getName]
    if {[info exists ::gate_cache($name)]} {
      return $::gate_cache($name)
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      set ::gate_cache($name) free
      return free
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set ::gate_cache($name) [$driver getName]
      return [$driver getName]
    }
    set input ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return free
    }
    set net [$input getNet]
    incr steps
  }
  return free
}

proc clock_pin {inst} {
  foreach name {CLK clk rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

array set arrival_cache {}
proc arrival_ps {pin_name} {
  if {[info exists ::arrival_cache($pin_name)]} {
    return $::arrival_cache($pin_name)
  }
  with_output_to_variable text [list report_arrival -digits 4 $pin_name]
  if {![regexp {\((clk|hclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    set ::arrival_cache($pin_name) {nan nan}
    return {nan nan}
  }
  set value [list [format %.1f $early] [format %.1f $late]]
  set ::arrival_cache($pin_name) $value
  return $value
}

proc register_fields {pin} {
  # Instance, clock gate and clock arrival of the register or macro that owns
  # a path's start or end pin; a port has none.
  if {[get_full_name [get_cells -quiet -of_objects $pin]] eq ""} {
    return [list [get_full_name $pin] port - nan nan]
  }
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set inst [$::block findInst $inst_name]
  set clk [clock_pin $inst]
  if {$clk eq "NULL"} {
    return [list $inst_name [[$inst getMaster] getName] - nan nan]
  }
  set clk_name "$inst_name/[[$clk getMTerm] getName]"
  return [concat [list $inst_name [[$inst getMaster] getName] [gate_above $clk]] [arrival_ps $clk_name]]
}

set out [open $::env(OUT_FILE) w]
set buffer_list [open $::env(OUT_FILE).buffers w]
puts $out [join {chain buffers terminal terminal_master slack_ps launch launch_master launch_gate launch_early_ps launch_late_ps capture capture_master capture_gate capture_early_ps capture_late_ps end_pin} \t]
set chains 0
set buffers_total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr buffers_total
  set input_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  if {$input_net ne "NULL"} {
    set driver [driver_inst $input_net]
    if {$driver ne "NULL" && [is_hold $driver]} continue
  }
  # A chain head: walk its buffers down to the pins they end on.
  incr chains
  set pending [list $inst]
  set count 0
  set terminals {}
  while {[llength $pending]} {
    set buffer [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr count
    puts $buffer_list "$chains\t[$buffer getName]"
    set net [output_net $buffer]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend pending $load
      } else {
        lappend terminals "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend terminals [$bterm getName]
    }
  }
  foreach terminal $terminals {
    set pin [get_pins -quiet $terminal]
    if {$pin eq ""} {
      set pin [get_ports -quiet $terminal]
    }
    set terminal_inst [lindex [split $terminal /] 0]
    set found [$block findInst [join [lrange [split $terminal /] 0 end-1] /]]
    set terminal_master [expr {$found eq "NULL" ? "port" : [[$found getMaster] getName]}]
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $out [join [list $chains $count $terminal $terminal_master nan - - - nan nan - - - nan nan -] \t]
      continue
    }
    set path [lindex $paths 0]
    set slack [format %.1f [get_property $path slack]]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $out [join [concat [list $chains $count $terminal $terminal_master $slack] \
      [register_fields $start] [register_fields $end] [list [get_full_name $end]]] \t]
  }
}
close $out
close $buffer_list
puts "hold classes: $buffers_total hold buffers in $chains chains"
