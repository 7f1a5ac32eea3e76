# SCAN FLOP SWAP
# The kit's scan flop (SDFH) has the pins of the plain DFFHQN and adds SE and SI,
# so each flop is rebuilt under its own name with the same drive and threshold.
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_${flavour}"
}

proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match "DFF*" $master_name] && [scan_twin $master_name] eq ""} {
      error "flop [$inst getName] is a $master_name, which has no scan twin"
    }
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "the kit has no $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# CLOCK GATE TEST ENABLES
# Inferred gates come with their test enable tied low; every gate takes scan_en,
# so that shift reaches the registers behind it.
proc connect_gate_test_enables {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set connected 0
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    if {[$pin getNet] eq $enable_net} continue
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect $enable_net
    remove_unread_ties $old_net
    incr connected
  }
  puts "scan: $connected clock gate test enables tied to $scan_enable"
}

# Removes the tie cell that drove a net, and the net, once nothing reads it.
proc remove_unread_ties {net} {
  if {$net eq "NULL"} return
  set readers 0
  set ties {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend ties [$pin getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0 || [llength [$net getBTerms]] > 0} return
  foreach tie $ties {
    if {[string match "TIE*" [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# CLOCK DOMAINS
# Follows a register's clock back through gates and buffers to its port.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CHAIN ORDER
# Flops are dealt into chains of equal length by place: the die is cut into as
# many vertical strips as chains, and each strip is walked in rows of
# alternating direction, so that neighbours in a chain are neighbours on the die.
proc order_by_place {flops chains} {
  set entries {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend entries [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set entries [lsort -integer -index 1 $entries]
  set count [llength $entries]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row_pitch [expr {2 * [$site getHeight]}]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip {}
    foreach entry [lrange $entries $first $last] {
      lassign $entry inst x y
      set band [expr {$y / $row_pitch}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend strip [list $inst $band $key]
    }
    set strip [lsort -integer -index 2 $strip]
    set strip [lsort -integer -index 1 $strip]
    lappend ordered [lmap entry $strip { lindex $entry 0 }]
  }
  return $ordered
}

# Flops are dealt into chains by their clock gate, so that a flop's shift
# neighbour hangs under the same gate, and the hold check between them shares
# the clock path through the gate: only the leaf branches below it differ.
# Registers behind no gate are grouped by place, in squares of the tree's
# leaf cluster size. The groups are walked by their centres in rows of
# alternating direction, each group's flops by nearest neighbour from where
# the last group ended, and the walk is cut into chains of equal length.
proc clock_group {inst cell_size} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] getName]
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $cell_size}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $cell_size}]
  return "free_${x}_$y"
}

proc order_by_gate {flops chains free_cell_um} {
  set cell_size [ord::microns_to_dbu $free_cell_um]
  set groups [dict create]
  foreach inst $flops {
    set box [$inst getBBox]
    dict lappend groups [clock_group $inst $cell_size] \
      [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set centres {}
  dict for {name members} $groups {
    set sx 0
    set sy 0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    set n [llength $members]
    lappend centres [list $name [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  # Rows of the walk are as tall as a group's share of the die is wide.
  set die [[ord::get_db_block] getDieArea]
  set band [expr {max(1, int(sqrt(double([$die dx]) * [$die dy] / [llength $centres])))}]
  set keyed {}
  foreach centre $centres {
    lassign $centre name x y
    set row [expr {$y / $band}]
    lappend keyed [list $name $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set walk {}
  set at_x 0
  set at_y 0
  foreach entry $keyed {
    set left [dict get $groups [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 1] - $at_x) + abs([lindex $member 2] - $at_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] inst at_x at_y
      lappend walk $inst
      set left [lreplace $left $best $best]
    }
  }
  set count [llength $walk]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend ordered [lrange $walk [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  }
  puts "scan: [llength $centres] clock groups in $chains chains"
  return $ordered
}

# A chain must not end on the first stage of a synchronizer, whose input comes
# from another clock. Each first stage goes right before its own second stage,
# so that its output still reaches that one flop alone.
proc move_sync_stages {flops pattern} {
  set names {}
  foreach inst $flops {
    dict set names [$inst getName] $inst
  }
  set firsts {}
  set rest {}
  foreach inst $flops {
    if {[regexp $pattern [$inst getName]]} {
      lappend firsts $inst
    } else {
      lappend rest $inst
    }
  }
  foreach first $firsts {
    set second_name [string map {meta sync_out} [$first getName]]
    set at [lsearch -exact $rest [expr {[dict exists $names $second_name] ? [dict get $names $second_name] : ""}]]
    if {$at < 0} {
      set at [expr {[llength $rest] / 2}]
    }
    set rest [linsert $rest $at $first]
  }
  if {[llength $rest] && [regexp $pattern [[lindex $rest end] getName]]} {
    error "chain ends on the synchronizer stage [[lindex $rest end] getName]"
  }
  return $rest
}

# STITCHING
# Chains a list of scan flops from a head net to a tail port: SI of each flop
# reads the QN net of the one before. The chains invert, as SDFH has only QN.
proc stitch_chain {name head_net flops tail_port} {
  set block [ord::get_db_block]
  set net $head_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${name}_[llength [$block getNets]]"]
      $qn connect $net
    }
  }
  set port [$block findBTerm $tail_port]
  set old_net [$port getNet]
  if {$old_net ne $net} {
    set driver [$old_net getFirstOutput]
    if {$driver ne "NULL" && [llength [$old_net getITerms]] == 1} {
      # A buffer that only drove the tied-off port goes with it.
      set buffer [$driver getInst]
      set buffer_input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      remove_unread_ties $buffer_input
    }
    $port disconnect
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    $port connect $net
  }
  puts "scan: chain $name, [llength $flops] flops, $tail_port"
}

# Spare flops stay off the chains: their inputs are tied for later metal fixes.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*" [$inst getName]]} continue
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Writes each chain, head to tail, for the floorplan check and the shift test.
proc write_chains {file chains} {
  set out [open $file w]
  dict for {name chain} $chains {
    lassign $chain head flops tail
    puts $out "chain $name $head $tail [llength $flops]"
    foreach inst $flops {
      puts $out "  [$inst getName]"
    }
  }
  close $out
}
