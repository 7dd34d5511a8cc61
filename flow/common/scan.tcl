proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc inst_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_buffer_master {master} {
  set cell [get_lib_cells -quiet [$master getName]]
  expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}
}

# SCAN REPLACEMENT

# The port that drives a net through buffers, inverters and clock gates, or "" for logic or a register.
proc source_port {net} {
  global scan_pins clock_gate_cells
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    if {[string match $clock_gate_cells [[$gate getMaster] getName]]} {
      set input [$gate findITerm [dict get $scan_pins clock]]
    } else {
      set inputs [inst_signal_inputs $gate]
      if {[llength $inputs] != 1} {
        return ""
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  return ""
}

# A reset synchronizer flop has its asynchronous reset straight from a reset port. All other flops
# take the synchronized reset at their data input.
proc is_reset_synchronizer {inst} {
  global async_reset_pins
  foreach pin $async_reset_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [source_port [$iterm getNet]] ne ""} {
      return 1
    }
  }
  return 0
}

# Each flop but those of the reset synchronizers becomes its scan twin, with the same name, place and
# connections. The scan input and enable stay open until stitching.
proc replace_scan_flops {} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master] || [is_reset_synchronizer $inst]} {
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] scan_twin_$replaced]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    incr replaced
  }
  puts "Scan: $replaced flops replaced by their scan twins"
  return $replaced
}

# A scan flop is known by its scan input and enable pins, so that repair may size it.
proc is_scan_master {master} {
  global scan_pins
  expr {[$master findMTerm [dict get $scan_pins input]] ne "NULL"
        && [$master findMTerm [dict get $scan_pins enable]] ne "NULL"}
}

# Spare flops stay off the chains.
proc is_scan_flop {inst} {
  expr {[is_scan_master [$inst getMaster]] && ![is_spare $inst]}
}

# The clock that reaches a flop, traced back through clock gates and buffers to its port.
proc clock_port_of {inst} {
  global scan_pins
  source_port [[$inst findITerm [dict get $scan_pins clock]] getNet]
}

# SCAN STITCHING

# Orders one chain's flops from its scan input at the east edge, west along the lower half of its band
# and back east along the upper half, so that both ends lie near the scan pins.
proc order_band {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -real -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -real -index 1 [lrange $by_y $half end]]
  concat $lower $upper
}

# A flop that captures a signal of the other clock: its data comes, through buffers and inverters
# alone, from a register on another clock.
proc captures_other_clock {inst} {
  global scan_pins
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set inputs [inst_signal_inputs $source]
    if {[llength $inputs] != 1} {
      if {[$source findITerm [dict get $scan_pins clock]] eq "NULL"} {
        return 0
      }
      return [expr {[clock_port_of $source] ne [clock_port_of $inst]}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# No chain may end on a synchronizer flop, whose output would then reach a scan port. Such flops are
# known by the name of their wrapper and by what they capture.
proc move_chain_end {chain} {
  global sync_pattern
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i 0]
    if {![string match $sync_pattern [$inst getName]] && ![captures_other_clock $inst]} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  error "Scan: every flop of a chain belongs to a synchronizer"
}

proc scan_output_iterm {inst} {
  global scan_outputs
  foreach pin $scan_outputs {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  set iterm [$inst findITerm [lindex $scan_outputs 0]]
  set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_output_net"]
  $iterm connect $net
  return $iterm
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes the cells that only drove a net that has lost its last reader, such as the tie cells and
# buffers that held the scan outputs low before stitching.
proc remove_unread_drivers {net} {
  if {[llength [net_loads $net]] || [llength [$net getBTerms]]} {
    return
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs [inst_signal_inputs $inst]
    set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $inputs] > 1 || [llength $outputs] != 1} {
      return
    }
    set input_nets [lmap iterm $inputs { $iterm getNet }]
    odb::dbInst_destroy $inst
    foreach input_net $input_nets {
      if {$input_net ne "NULL"} {
        remove_unread_drivers $input_net
      }
    }
  }
  odb::dbNet_destroy $net
}

# A buffer beside the port's pin, between the port and its net inside.
proc port_buffer {bterm inside} {
  global buffer_cell
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${name}_buffer]
  set outer [odb::dbNet_create $block [$bterm getName]]
  if {$outer eq "NULL"} {
    error "Scan: a connected net already holds the name of port [$bterm getName]"
  }
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [lindex [inst_signal_inputs $buffer] 0]
  set output [net_driver_of_inst $buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    $input connect $outer
    $output connect $inside
  } else {
    $input connect $inside
    $output connect $outer
  }
  $bterm connect $outer

  # Repair would take the buffer out where the chain's first flop sits near the pin.
  $buffer setDoNotTouch 1
}

proc connect_scan_input {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unread_drivers $old
  }
  set inside [odb::dbNet_create $block [string map {[ _ ] {}} $port]_buffer_net]
  port_buffer $bterm $inside
  return $inside
}

proc connect_scan_output {port inst} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_unread_drivers $old
  }
  port_buffer $bterm [[scan_output_iterm $inst] getNet]
}

proc stitch_chain {index chain} {
  global scan_pins
  set previous [connect_scan_input "scan_in\[$index\]"]
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm [dict get $scan_pins input]] connect $previous
    set previous [[scan_output_iterm $inst] getNet]
  }
  connect_scan_output "scan_out\[$index\]" [lindex $chain end 0]
}

# Chain 0 holds the ring_clk flops and chains 1 and up the clk flops, shared out in bands from south to
# north, each at most max_chain_length long.
proc stitch_scan_chains {file} {
  global scan_chains max_chain_length
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      set clock [clock_port_of $inst]
      dict lappend domains $clock [list $inst {*}[inst_center $inst]]
    }
  }

  set chains {}
  dict for {clock flops} $domains {
    if {![dict exists $scan_chains $clock]} {
      error "Scan: [llength $flops] flops on clock '$clock', which has no chain"
    }
    set ports [dict get $scan_chains $clock]
    set count [llength $ports]
    set by_y [lsort -real -index 2 $flops]
    set total [llength $by_y]
    if {$total > $count * $max_chain_length} {
      error "Scan: $total flops on clock $clock exceed $count chains of $max_chain_length"
    }
    for {set band 0} {$band < $count} {incr band} {
      set first [expr {$band * $total / $count}]
      set last [expr {($band + 1) * $total / $count - 1}]
      set chain [move_chain_end [order_band [lrange $by_y $first $last]]]
      dict set chains [lindex $ports $band] [list $clock $chain]
    }
  }

  set out [open $file w]
  puts $out "# chain\tposition\tclock\tinstance\tcell\tscan_output"
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock chain
    stitch_chain $index $chain
    set position 0
    foreach flop $chain {
      set inst [lindex $flop 0]
      set output [[[scan_output_iterm $inst] getMTerm] getName]
      set name [string map {\\ {}} [$inst getName]]
      puts $out "$index\t[incr position]\t$clock\t$name\t[[$inst getMaster] getName]\t$output"
    }
    puts "Scan: chain $index on $clock, [llength $chain] flops"
  }
  close $out
}

# SCAN ORDER BY CLOCK LEAF
# A hop between flops on two clock leaves sees their skew, which repair pays for in hold buffers. Once the
# tree stands, the flops between each chain's first and last flop are taken leaf by leaf, in the order in
# which the placed chain first reaches each leaf, so that a chain changes leaf about once a leaf. The ends
# keep their places, so the scan ports stay as stitched.
proc clock_leaf {inst} {
  global scan_pins
  set net [[$inst findITerm [dict get $scan_pins clock]] getNet]
  set driver [net_driver $net]
  expr {$driver eq "" ? [$net getName] : [[$driver getInst] getName]}
}

proc order_chains_by_clock_leaf {placed_file file} {
  global scan_pins
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
  }
  set chains {}
  set stream [open $placed_file]
  set header [gets $stream]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] index position clock name
    if {![dict exists $insts $name]} {
      error "Scan: no flop $name of chain $index"
    }
    dict lappend chains $index [list [dict get $insts $name] $line]
  }
  close $stream

  set out [open $file w]
  puts $out $header
  set hops_before 0
  set hops_after 0
  dict for {index flops} $chains {
    set leaves {}
    set previous ""
    foreach flop $flops {
      set leaf [clock_leaf [lindex $flop 0]]
      if {$previous ne "" && $leaf ne $previous} {
        incr hops_before
      }
      set previous $leaf
      dict lappend leaves $leaf $flop
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set order [list $first]
    dict for {leaf members} $leaves {
      foreach flop $members {
        if {$flop ne $first && $flop ne $last} {
          lappend order $flop
        }
      }
    }
    lappend order $last

    set old_nets {}
    foreach flop [lrange $order 1 end] {
      set input [[lindex $flop 0] findITerm [dict get $scan_pins input]]
      lappend old_nets [$input getNet]
      $input disconnect
    }
    set previous [lindex $order 0 0]
    set position 0
    set previous_leaf ""
    foreach flop $order {
      set inst [lindex $flop 0]
      if {$position > 0} {
        [$inst findITerm [dict get $scan_pins input]] connect [[scan_output_iterm $previous] getNet]
      }
      set leaf [clock_leaf $inst]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr hops_after
      }
      set previous_leaf $leaf
      set fields [split [lindex $flop 1] \t]
      puts $out [join [lreplace $fields 1 1 [incr position]] \t]
      set previous $inst
    }
    foreach net [lsort -unique $old_nets] {
      if {$net ne "NULL"} {
        remove_unread_drivers $net
      }
    }
  }
  close $out
  puts "Scan: chains reordered by clock leaf, $hops_before hops between leaves before and $hops_after after"
}

# SCAN ENABLE TREE

# The flops' enables and the readers already on scan_en are split across their longer side until each
# group fits max_fanout, and each group gets a buffer at its centre, level by level up to the port. A
# group is cut at a multiple of max_fanout, so that nearly every buffer drives max_fanout loads. Halves
# alone left groups of four to eight, with half again as many buffers.
proc split_groups {points max_fanout} {
  set count [llength $points]
  if {$count <= $max_fanout} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set parts [expr {($count + $max_fanout - 1) / $max_fanout}]
  set cut [expr {$max_fanout * ($parts / 2)}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_fanout] \
    [split_groups [lrange $sorted $cut end] $max_fanout]
}

proc build_scan_enable_tree {port leaf_cell trunk_cell max_fanout} {
  global scan_pins
  set block [ord::get_db_block]
  set root [port_net $port]

  set readers {}
  set buffers {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer_master [$inst getMaster]]} {
        lappend buffers $inst
        lappend pending [[net_driver_of_inst $inst] getNet]
      } else {
        lappend readers $iterm
      }
    }
  }
  foreach buffer $buffers {
    set net [[net_driver_of_inst $buffer] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne $root} {
      odb::dbNet_destroy $net
    }
  }
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend readers [$inst findITerm [dict get $scan_pins enable]]
    }
  }

  set points [lmap iterm $readers { list $iterm {*}[inst_center [$iterm getInst]] }]
  set level 0
  while {[llength $points] > $max_fanout} {
    incr level
    set master [[ord::get_db] findMaster [expr {$level == 1 ? $leaf_cell : $trunk_cell}]]
    set next {}
    set index 0
    foreach group [split_groups $points $max_fanout] {
      set name scan_enable_${level}_[incr index]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [net_driver_of_inst $buffer] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list [lindex [inst_signal_inputs $buffer] 0] $x $y]
    }
    set points $next
    puts "Scan: scan_en tree level $level with [llength $points] buffers"
  }
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $root
  }
}

proc net_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
