# SESSION
set_thread_count $::env(THREADS)
set work [file normalize $::env(IR_WORK)]
file mkdir $work

# LAYOUT
# The DEF is read with the tile's abstract as the table step copied it.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(IR_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SETUP
set rails {}
set pins {}
set setup [open $::env(IR_SETUP)]
while {[gets $setup line] >= 0} {
  switch -- [lindex $line 0] {
    layer { set source_layer [lindex $line 1] }
    rail { lappend rails [lrange $line 1 end] }
    pins { dict set pins [lindex $line 1] [lindex $line 2] [lindex $line 3] [lindex $line 4] }
    default { error "unreadable line in $::env(IR_SETUP): $line" }
  }
}
close $setup
if {![info exists source_layer] || [llength $rails] == 0} {
  error "$::env(IR_SETUP) names no feed layer or no rail"
}

# WIRE RESISTANCE
# No Liberty is read, so the session's units are still ohms and meters; the
# platform's values are in kilohms and microns. They stop at M7, so M8 and M9
# take M7's 0.401 ohm a square at their 0.04 um width.
set_cmd_units -resistance kOhm -distance um
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0025E-02
set_layer_rc -layer M9 -resistance 1.0025E-02

set top_level [[$tech findLayer $source_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    set level [$layer getRoutingLevel]
  } elseif {$type eq "CUT" && [$layer getLowerLayer] ne "NULL" && [[$layer getLowerLayer] getType] eq "ROUTING"} {
    set level [[$layer getUpperLayer] getRoutingLevel]
  } else {
    continue
  }
  if {$level >= 1 && $level <= $top_level && [$layer getResistance] <= 0} {
    error "the layer [$layer getName] has no resistance"
  }
}

# BLOCK SUPPLY PINS
# A block's current enters at the centre of each of its supply pin shapes, so
# the tile's master must carry the copy's cut straps, shape for shape.
dict for {cell terms} $pins {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "the layout has no master $cell"
  }
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          dict incr found "[$mterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set wanted {}
  dict for {term layers} $terms {
    dict for {layer count} $layers {
      dict set wanted "$term $layer" $count
    }
  }
  foreach key [lsort -unique [concat [dict keys $found] [dict keys $wanted]]] {
    set have [expr {[dict exists $found $key] ? [dict get $found $key] : 0}]
    set want [expr {[dict exists $wanted $key] ? [dict get $wanted $key] : 0}]
    if {$have != $want} {
      error "$cell pin $key has $have shapes in the layout and $want in the copy of the abstract"
    }
  }
}

# INSTANCE POWER
# The table names instances as the power run prints them, without escapes.
set power {}
set table [open $::env(IR_POWER_TABLE)]
gets $table header
if {$header ne "instance\tcell\tpart\tpower_w"} {
  error "$::env(IR_POWER_TABLE) starts with '$header'"
}
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell part watts
  dict set power $name [list $cell $part $watts]
}
close $table

set missing {}
set powered 0
set power_w 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $power $name] cell part watts
  set master [$inst getMaster]
  if {[$master getName] ne $cell} {
    error "$name is a [$master getName] in the layout and a $cell in the power table"
  }
  if {[$master isBlock] && $part eq "cell"} {
    error "$name is a block, and the power table counts it as a standard cell"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  incr powered
  set power_w [expr {$power_w + $watts}]
}
if {[llength $missing] > 0} {
  error "[llength $missing] instances have no power in the table, first [lrange $missing 0 4]"
}
if {$powered != [dict size $power]} {
  error "the power table lists [expr {[dict size $power] - $powered}] instances that the layout does not have"
}
if {$power_w <= 0} {
  error "the instances draw no power"
}

# RAILS
foreach rail $rails {
  lassign $rail net volts
  if {[$block findNet $net] eq "NULL"} {
    error "the layout has no net $net"
  }
  set_pdnsim_net_voltage -net $net -voltage $volts
}

set results {}
foreach rail $rails {
  lassign $rail net volts sources points
  set supply_net [$block findNet $net]

  # The sources go onto the net's top layer, which must be the feed layer.
  set highest 0
  foreach swire [$supply_net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$highest != $top_level} {
    error "$net reaches routing level $highest, and its feed points are on $source_layer"
  }
  set handle [open $sources]
  set listed [llength [split [string trim [read $handle]] \n]]
  close $handle
  if {$listed != $points} {
    error "$sources lists $listed feed points, not $points"
  }

  set voltages $work/$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  # WORST DROP
  set handle [open $voltages]
  gets $handle
  set worst -1
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_line [list $inst $x $y $voltage]
    }
  }
  close $handle
  if {$worst < 0} {
    error "$voltages lists no voltage"
  }
  lassign $worst_line inst x y voltage
  lappend results "rail $net supply_v $volts sources $points instances $powered power_w $power_w worst_v $voltage at $inst $x $y"
}

# REPORT
set report [open $::env(IR_REPORT) w]
puts $report [join $results \n]
close $report
