# Register tree of clk, built level by level from clusters of at most eight loads

# The kit's fanout limit of 8 holds on clock nets too, so a tree of N registers needs N / 8 leaves at least.
# The stock builder drew a binary H-tree above clusters of 6.4 registers on average, with delay buffers to
# balance the gated branches, 3,061 buffers where about 2,100 suffice. Each gated branch is built first, and
# its gate then joins its half's tree at the level where the registers of both come out at the same depth.
source [file join [file dirname [info script]] clock_source.tcl]
set block [ord::get_db_block]

# Cell by level: the leaves see eight clock pins on a short wire, the level above eight leaf inputs across
# a cluster, and the upper levels the long wires. A gate drives one buffer beside it, or up to three leaves
# of a small branch, since on the stock tree its sg13g2_slgcp_1 took 0.72 ns to drive a long wire. It then
# weighs about one buffer level, or two where it drives the leaves across its 24 registers (their mean came
# 0.43 ns after the ungated registers' at global route when counted as one).
set ::clock_level_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A leaf spread over more than 150 um of half perimeter, or a second level over 400 um, takes the next
# size up. In the sparse corners of the core a leaf of eight drove 232 fF.
set ::clock_wide_span {150 400}
set gate_levels 1

proc load_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nodes are {iterm x y}. They are cut along their longer spread in the ratio of the groups that each side
# will hold, so that n nodes make n / size groups rounded up.
proc cluster {nodes size} {
  set count [llength $nodes]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {$count * $low_groups / $groups}]
  return [concat [cluster [lrange $sorted 0 [expr {$low_count - 1}]] $size] \
    [cluster [lrange $sorted $low_count end] $size]]
}

proc tree_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return [list [$inst findITerm A] $net]
}

proc mean {values} {
  return [expr {[::tcl::mathop::+ 0 {*}$values] / double([llength $values])}]
}

# Builds the tree under the driver of $net. Each load has a depth, the levels it already brings: 0 for a
# register, more for a gate. Levels are added until at most $top loads are left, or $light leaves, and all
# of them stand at the same depth. Returns the tree's depth and its buffer count.
proc build_tree {net depths prefix top light} {
  set waiting {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set depth [expr {[dict exists $depths $iterm] ? [dict get $depths $iterm] : 0}]
      lappend waiting [list $iterm {*}[load_point $iterm] $depth]
    }
  }
  set deepest [tcl::mathfunc::max 0 {*}[lmap node $waiting {lindex $node 3}]]
  set level 0
  set made 0
  while {[llength $waiting] > ($level == 1 ? max($top, $light) : $top) || $level < $deepest} {
    set ready {}
    set later {}
    foreach node $waiting {
      if {[lindex $node 3] <= $level} {
        lappend ready [lrange $node 0 2]
      } else {
        lappend later $node
      }
    }
    set waiting $later
    set index 0
    foreach group [expr {[llength $ready] > 0 ? [cluster $ready 8] : {}}] {
      set xs [lmap node $group {lindex $node 1}]
      set ys [lmap node $group {lindex $node 2}]
      set x [mean $xs]
      set y [mean $ys]
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
                       [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      set limit [lindex $::clock_wide_span $level]
      set size [expr {min($level + ($limit ne "" && $span > $limit), [llength $::clock_level_masters] - 1)}]
      set master [lindex $::clock_level_masters $size]
      lassign [tree_buffer $master "${prefix}_[expr {$level + 1}]_$index" $x $y] input child
      foreach node $group {
        set iterm [lindex $node 0]
        $iterm disconnect
        $iterm connect $child
      }
      $input connect $net
      lappend waiting [list $input {*}[load_point $input] [expr {$level + 1}]]
      incr index
      incr made
    }
    incr level
  }
  return [list $level $made]
}

# gated branches first, then each half with its gates at their depth
set gate_depths [dict create]
set buffers 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]] || [clock_source [$inst findITerm CLK]] ne "clk"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  lassign [build_tree $net {} "clock_gate_${gates}" 1 3] depth made
  dict set gate_depths [$inst findITerm CLK] [expr {$depth + $gate_levels + ($depth == 1 ? 1 : 0)}]
  incr buffers $made
  incr gates
}
foreach side {south north} {
  set root [$block findInst clock_root_$side]
  # The half root stays in the west strip and drives one trunk to the top of its tree.
  lassign [build_tree [[$root findITerm X] getNet] $gate_depths "clock_${side}" 1 1] depth made
  incr buffers $made

  utl::report "Clock: $side half $depth levels deep"
}
utl::report "Clock: $buffers tree buffers for clk, $gates gated branches"
