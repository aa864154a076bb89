# ============================================================================
# gated_trees.tcl   Clock trees behind the ROB entry clock gates
# ============================================================================

namespace eval gated_trees {
  variable leaf_size   $::env(GATED_LEAF_SIZE)
  variable leaf_buffer BUFx12_ASAP7_75t_L
  variable gate_buffer BUFx24_ASAP7_75t_L
}

proc gated_trees::fail {message} {
  error "gated_trees: $message"
}

# Groups of at most size sinks, each sink a list {x y iterm}
proc gated_trees::bisect {sinks size} {
  set count [llength $sinks]
  if {$count <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]

  # The split keeps whole groups on each side
  set groups [expr {($count + $size - 1) / $size}]
  set split [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $size] \
    [bisect [lrange $sorted $split end] $size]]
}

proc gated_trees::centroid {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

proc gated_trees::add_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc gated_trees::clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# One gate: gate buffer beside the gate, leaves at the groups' centroids.
# Placement keeps an entry's flip-flops beside the read multiplexers all over
# the ROB region, and the tree builder gives such a net an H-tree that stops
# at 15 sinks and buffers every branch, 21 buffers a gate.
proc gated_trees::build {gate index} {
  variable leaf_size
  variable leaf_buffer
  variable gate_buffer
  set db [ord::get_db]
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    fail "[$gate getName] drives no net"
  }

  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} {
      fail "[$gate getName] drives [[$iterm getInst] getName] ([$master getName])"
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $iterm]
  }
  foreach sink $sinks {
    [lindex $sink 2] disconnect
  }

  set drive_net [clock_net clknet_gate_${index}]
  lassign [$gate getLocation] gate_x gate_y
  set buffer_master [$db findMaster $gate_buffer]
  add_buffer $buffer_master clkbuf_gate_${index} [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y \
    $gated_net $drive_net

  set leaf_master [$db findMaster $leaf_buffer]
  set leaf 0
  foreach group [bisect $sinks $leaf_size] {
    lassign [centroid $group] x y
    set leaf_net [clock_net clknet_gate_${index}_leaf_${leaf}]
    add_buffer $leaf_master clkbuf_gate_${index}_leaf_${leaf} \
      [expr {$x - [$leaf_master getWidth] / 2}] $y $drive_net $leaf_net
    foreach sink $group {
      [lindex $sink 2] connect $leaf_net
    }
    incr leaf
  }
  return $leaf
}

# The gates stay on the root net as sinks, so the tree builder balances
# the register tree against these prebuilt trees.
proc gated_trees::build_all {gates} {
  set leaves 0
  set index 0
  foreach gate $gates {
    incr leaves [build $gate $index]
    incr index
  }
  puts "gated_trees: [llength $gates] gates, $leaves leaves of at most $gated_trees::leaf_size registers"
}
