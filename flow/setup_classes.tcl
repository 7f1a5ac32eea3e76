source flow/common.tcl

# SETUP ENDPOINTS
# Lists every setup endpoint of a finished layout whose slack at SS is below
# SLACK_LIMIT (ps), on the sign-off extraction given by SPEF_FILE, with its worst
# path's start, clocks, depth and routed wire. The core period comes from
# CORE_PERIOD through the constraints. scripts/setup_classes.py sorts the list
# into classes.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0}]

# LOAD
# The extraction is read ahead of the constraints, as sign-off reads it, because
# the port budgets count from the register that the SDC picks by its clock
# arrival. Read after them, the pick comes from unextracted wires, which moved
# the top's worst port path by 1.6 ps.
set ::clock_tree_built 1
read_timing_views slow
read_db $build_dir/$stage.odb
read_spef $::env(SPEF_FILE)
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routed wire of a net in um, the whole net with every branch.
array set wire_cache {}
proc net_wire {net} {
  if {$net eq "NULL"} {
    return 0.0
  }
  set db_net [sta::sta_to_db_net $net]
  set name [$db_net getName]
  if {![info exists ::wire_cache($name)]} {
    set wire [$db_net getWire]
    set ::wire_cache($name) [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $::dbu}]
  }
  return $::wire_cache($name)
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return -
  }
  return [get_name $clock]
}

# Cell arcs and nets of a path's data part, from its start pin to its end pin.
# Two points on one instance are a cell arc; any other step crosses a net.
proc path_fields {path_end} {
  set logic 0
  set buffers 0
  set inverters 0
  set wire 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set same_cell [expr {![$pin is_top_level_port] && ![$previous is_top_level_port]
                           && [$pin instance] eq [$previous instance]}]
      if {$same_cell} {
        set cell [[$pin instance] liberty_cell]
        if {$cell ne "NULL" && [$cell is_buffer]} {
          incr buffers
        } elseif {$cell ne "NULL" && [$cell is_inverter]} {
          incr inverters
        } else {
          incr logic
        }
      } else {
        set net [$previous net]
        if {$net eq "NULL"} {
          set net [$pin net]
        }
        set wire [expr {$wire + [net_wire $net]}]
      }
    }
    set previous $pin
  }
  return [list $logic $buffers $inverters [format %.1f $wire]]
}

# WORST PATH TO EACH ENDPOINT
# An endpoint can head a path in more than one group (its clock's and a path
# delay bound), so the worst of them is kept.
set started [clock milliseconds]
set path_ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $limit]
array set worst {}
foreach path_end $path_ends {
  set slack [expr {1e12 * [$path_end slack]}]
  if {$slack >= $limit} continue
  set end_pin [get_full_name [get_property $path_end endpoint]]
  if {[info exists worst($end_pin)] && [lindex $worst($end_pin) 0] <= $slack} continue
  set worst($end_pin) [list $slack $path_end]
}

set rows {}
set failing 0
foreach end_pin [array names worst] {
  lassign $worst($end_pin) slack path_end
  if {$slack < 0} {
    incr failing
  }
  set row [list $end_pin [get_full_name [get_property $path_end startpoint]] \
    [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
    [string map {{ } _} [$path_end check_role]] [format %.1f $slack] \
    [format %.1f [expr {1e12 * [$path_end data_arrival_time]}]]]
  lappend rows [concat $row [path_fields $path_end]]
}

set out [open $::env(OUT_FILE) w]
puts $out [join {endpoint startpoint launch_clock capture_clock check slack_ps arrival_ps logic buffers inverters wire_um} \t]
foreach row [lsort -real -index 5 $rows] {
  puts $out [join $row \t]
}
close $out

puts "setup classes: [llength $rows] endpoints below $limit ps, $failing below 0 ps, of [sta::endpoint_count] endpoints"
puts "setup classes: worst slack [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps,\
  total negative [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps,\
  [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s to list"
