# PORT SLACKS
# Worst setup and hold slack of every data port, in ps, one line a port. A port
# with no timed path gets "none", so that the comparison sees it.
proc worst_port_slack {side args} {
  set worst none
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [format %.3f [expr {[$path slack] * 1e12}]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc write_port_slacks {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $file_name w]
  puts $out "port\tdirection\tsetup_ps\thold_ps"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {$direction eq "input"} {
      set setup [worst_port_slack max -from $port]
      set hold [worst_port_slack min -from $port]
    } else {
      set setup [worst_port_slack max -to $port]
      set hold [worst_port_slack min -to $port]
    }
    puts $out "$name\t$direction\t$setup\t$hold"
  }
  close $out
}
