source flow/common.tcl

# CLOCK NETWORK LOAD
# The clock network's capacitance by the number of clock gates between the
# clock port and each net, on the placed wires of a stage. Nets at depth 0
# toggle in every cycle; deeper nets only while their gates are open.
set stage $::env(STAGE)
load_clocked_stage $stage slow
estimate_parasitics -placement

set corner [sta::cmd_corner]
set block [ord::get_db_block]
set pending [list [list [$block findNet clk] 0]]
set seen [dict create]
set depths {}

proc count {depth key {amount 1}} {
  global tally
  if {![info exists tally($depth,$key)]} {
    set tally($depth,$key) 0
  }
  set tally($depth,$key) [expr {$tally($depth,$key) + $amount}]
}

while {[llength $pending]} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  set name [$net getName]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  if {$depth ni $depths} {
    lappend depths $depth
  }
  count $depth nets
  count $depth load_ff [expr {[[sta::find_net $name] capacitance $corner max] * 1e15}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      count $depth gates
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} {
        lappend pending [list $out [expr {$depth + 1}]]
      }
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      count $depth buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $depth]
        }
      }
    } else {
      count $depth sinks
    }
  }
}

set file [open $::build_dir/reports/$stage.clock_load w]
puts $file [format "%-6s %7s %8s %7s %8s %10s" depth nets buffers gates sinks load_ff]
foreach depth [lsort -integer $depths] {
  set row [list $depth]
  foreach key {nets buffers gates sinks} {
    lappend row [expr {[info exists tally($depth,$key)] ? $tally($depth,$key) : 0}]
  }
  lappend row [expr {[info exists tally($depth,load_ff)] ? $tally($depth,load_ff) : 0.0}]
  puts $file [format "%-6s %7d %8d %7d %8d %10.1f" {*}$row]
}
close $file
