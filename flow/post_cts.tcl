# After the tree: the clk_pix trunk along the channel, the macro and port leaves hung on the free tree, the gated branch
# balanced with the free one, then the SDC again with propagated clocks, so that the port budgets count from the mean
# clock arrival, and repair

source $::env(BDE_RUN)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pixel_net [[$block findBTerm clk_pix] getNet]
set ::leaf_size [expr {[info exists ::env(BDE_LEAF_BUF)] ? $::env(BDE_LEAF_BUF) : "clkbuf_16"}]
set_propagated_clock [all_clocks]

proc master {name} {
  return [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

proc output_of {inst} {
  foreach name {X GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc is_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# The tree below a net: ::tree(buffers) holds {buffer parent_net gated}, ::tree(free) and ::tree(gated) the flop clock
# pins.
proc walk {net gated} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [output_of $inst]
    if {$output ne "" && ([string match *clkbuf* [[$inst getMaster] getName]] || [is_gate $inst])} {
      set below [expr {$gated || [is_gate $inst]}]
      lappend ::tree(buffers) [list $inst $net $below]
      walk [$output getNet] $below
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend ::tree([expr {$gated ? "gated" : "free"}]) [get_pins [$iterm getName]]
    }
  }
}

proc read_tree {net} {
  array set ::tree {buffers {} free {} gated {}}
  walk $net 0
}

# mean arrival of pins, late (slow corner) and early (fast corner)
proc mean_arrival {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]]
}

proc offset {pins reference} {
  lassign [mean_arrival $pins] late early
  lassign [mean_arrival $reference] reference_late reference_early
  return [list [expr {$late - $reference_late}] [expr {$early - $reference_early}]]
}

proc worst {offsets} {
  return [tcl::mathfunc::max {*}[lmap value $offsets { expr {abs($value)} }]]
}

proc move_loads {loads net} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

proc new_buffer {name size x y input loads} {
  set buffer [odb::dbInst_create [ord::get_db_block] [master $size] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  move_loads $loads $net
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $input
  return $buffer
}

# clk_pix trunk
# Repeaters east along the middle of the channel from the west pin to the middle of the tree's roots. Every root stays
# on the last repeater, so the balance that the tree builder made between them holds.
set channel_y [expr {round(([lindex $::floorplan(channel) 0] + [lindex $::floorplan(channel) 1]) / 2.0 * $dbu)}]
set loads {}
set root_x 0
foreach iterm [$pixel_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
    incr root_x [lindex [[$iterm getInst] getLocation] 0]
  }
}
set root_x [expr {$root_x / [llength $loads]}]
set start_x [expr {[[$block getCoreArea] xMin] + round(10.0 * $dbu)}]
set segments [expr {int(ceil(($root_x - $start_x) / (600.0 * $dbu)))}]
for {set index $segments} {$index >= 0} {incr index -1} {
  set x [expr {$start_x + $index * ($root_x - $start_x) / $segments}]
  set repeater [new_buffer clock_trunk_$index clkbuf_16 $x $channel_y $pixel_net $loads]
  set loads [list [$repeater findITerm A]]
}
utl::info FLW 952 "clk_pix trunk of [expr {$segments + 1}] repeaters from x [expr {$start_x / $dbu}] to [expr {$root_x / $dbu}] um"

# heavy tree nets
# The tree builder leaves some upper nets of the long free tree with 0.4 to 0.55 ns of slew at the slow corner. Each net
# over the bound (placement estimate) gets a second driver of the same size on
# the same input, which takes the half of the loads on one side, so the level count stays and both halves come closer
# to the rest of the tree. The routed tree of run base read up to twice the estimate, so the bound is 0.2 ns.
set ::heavy_slew 0.2
set ::leaf_input_slew 0.2
set ::leaf_reach 400.0
set ::trial_count 0
set ::dbu $dbu
proc split_heavy {} {
  read_tree [[[ord::get_db_block] findBTerm clk_pix] getNet]
  set split 0
  foreach item $::tree(buffers) {
    lassign $item buffer parent gated
    if {[is_gate $buffer] || [string match clock_* [$buffer getName]]} continue
    set output [$buffer findITerm X]
    set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set slews [lmap load $loads { get_property [get_pins [$load getName]] slew_max }]
    if {[llength $loads] < 2 || [tcl::mathfunc::max {*}$slews] <= $::heavy_slew} continue
    set xs [lmap load $loads { lindex [[$load getInst] getLocation] 0 }]
    set ys [lmap load $loads { lindex [[$load getInst] getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ranked [lsort -integer -index 0 [lmap load $loads { list [lindex [[$load getInst] getLocation] $axis] $load }]]
    set half [lmap item [lrange $ranked [expr {[llength $ranked] / 2}] end] { lindex $item 1 }]
    lassign [$buffer getLocation] x y
    new_buffer clock_split_[incr ::split_count] [string range [[$buffer getMaster] getName] 17 end] $x $y [[$buffer findITerm A] getNet] $half
    incr split
  }
  return $split
}
set ::split_count 0
for {set round 1} {$round <= 3} {incr round} {
  global_connect
  estimate_parasitics -placement
  set split [split_heavy]
  utl::info FLW 958 "round $round: $split heavy clock nets split"
  if {$split == 0} break
}

# leaf buffers of one branch of the tree read last, with the input net of each
proc tree_leaves {gated_branch} {
  set found {}
  foreach item $::tree(buffers) {
    lassign $item buffer parent gated
    if {$gated != $gated_branch || [is_gate $buffer]} continue
    set leaf 1
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && (![[[$iterm getInst] getMaster] isSequential] || [is_gate [$iterm getInst]])} { set leaf 0 }
    }
    if {$leaf} { lappend found [list $buffer $parent] }
  }
  return $found
}

# clock pins of the flops below a net, through buffers
proc flops_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [output_of $inst]
    if {[string match *clkbuf* [[$inst getMaster] getName]]} {
      # The tree builder's dummy loads drive nothing.
      if {$output ne ""} { lappend found {*}[flops_below [$output getNet]] }
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend found [get_pins [$iterm getName]]
    }
  }
  return $found
}

# The leaf goes on the net and in the size that put its own sinks and those already below the net nearest the
# reference pins at both corners.
# Repeaters from a net's driver to a leaf, one each ::leaf_reach along the Manhattan path (along x at the driver's
# height, then along y at the leaf's), so that no clock wire to a leaf group runs longer than that. In run base_b the
# video output leaf hung straight on a net driven 1.3 mm away, and the routed net gave it and the net's other loads
# 0.60 to 0.65 ns of slew at ss, while the placement estimate had kept its input under 0.2 ns.
proc reach_chain {net leaf name} {
  lassign [[[$net getFirstOutput] getInst] getLocation] from_x from_y
  lassign [$leaf getLocation] to_x to_y
  set along_x [expr {abs($to_x - $from_x)}]
  set total [expr {$along_x + abs($to_y - $from_y)}]
  set count [expr {max(0, int(ceil($total / ($::leaf_reach * $::dbu))) - 1)}]
  set input $net
  set chain {}
  for {set index 1} {$index <= $count} {incr index} {
    set step [expr {$total * $index / ($count + 1)}]
    if {$step <= $along_x} {
      set x [expr {$from_x + ($to_x >= $from_x ? 1 : -1) * $step}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($step - $along_x)}]
    }
    set repeater [odb::dbInst_create [ord::get_db_block] [master $::leaf_size] ${name}_$index]
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] ${name}_${index}_net]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $input
    [$repeater findITerm X] connect $output
    lappend chain $repeater
    set input $output
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $input
  return $chain
}

proc drop_chain {leaf chain} {
  [$leaf findITerm A] disconnect
  foreach repeater [lreverse $chain] {
    set output [[$repeater findITerm X] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
}

# The leaf goes on the net and in the size that put its own sinks and those already below the net nearest the
# reference pins at both corners, with the repeaters that its distance from the net's driver calls for.
proc hang {leaf nets reference} {
  set sinks [flops_below [[$leaf findITerm X] getNet]]
  set best ""
  foreach net $nets {
    set others [flops_below $net]
    set chain [reach_chain $net $leaf clock_trial_[incr ::trial_count]]
    # one size only (clkbuf_16 in release 1.0): each trial retimes the design, and the size changed little once the
    # repeaters fixed the edge
    foreach size [list $::leaf_size] {
      $leaf swapMaster [master $size]
      estimate_parasitics -placement
      set off [offset $sinks $reference]
      set score [worst $off]
      # A slow edge at the leaf's input counts only after every place within the slew bound.
      set input_slew [get_property [get_pins [[$leaf findITerm A] getName]] slew_max]
      if {$input_slew > $::leaf_input_slew} { set score [expr {$score + 10.0 + $input_slew}] }
      if {[llength $others]} { set score [expr {max($score, [worst [offset $others $reference]])}] }
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $size $off [llength $chain]]
      }
    }
    drop_chain $leaf $chain
  }
  lassign $best score net size off repeaters
  set chain [reach_chain $net $leaf [string map {clock_leaf_ clock_reach_} [$leaf getName]]]
  $leaf swapMaster [master $size]
  return [list $net $size {*}$off [llength $chain]]
}

# a chain of delay buffers from the split to loads, the last size nearest the loads
proc insert_chain {chain split loads} {
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set inserted {}
  foreach size [lreverse $chain] {
    set buffer [new_buffer clock_balance_[llength $inserted] $size $x $y $split $loads]
    lappend inserted $buffer
    set loads [list [$buffer findITerm A]]
  }
  return $inserted
}

proc remove_chain {inserted} {
  foreach buffer [lreverse $inserted] {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    set loads [lmap iterm [$output_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    odb::dbInst_destroy $buffer
    move_loads $loads $input_net
    odb::dbNet_destroy $output_net
  }
}

# macro and port leaves
# Each hangs on the input net of one of the six nearest leaves of the free tree or on a net up to three levels above, in the size that
# keeps its own sinks and all those already below that net nearest the mean of the free flops at both corners. The line
# store and the video registers are never gated, so none of these leaves may hang on the gated branch.
global_connect
estimate_parasitics -placement
read_tree $pixel_net
set free_leaves [lmap item [tree_leaves 0] { expr {[string match clock_leaf_* [[lindex $item 0] getName]] ? [continue] : $item} }]
if {[llength $free_leaves] == 0} {
  utl::error FLW 950 "no leaf buffer found on the free clk_pix tree"
}
foreach leaf [$block getInsts] {
  if {![string match clock_leaf_* [$leaf getName]]} continue
  lassign [$leaf getLocation] leaf_x leaf_y
  set ranked {}
  foreach item $free_leaves {
    lassign [[lindex $item 0] getLocation] x y
    lappend ranked [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] {*}$item]
  }
  # the input nets of the six nearest tree leaves and up to three nets above each, since the repeaters to a far net
  # add delay that an earlier net can make up
  set nets {}
  foreach item [lrange [lsort -integer -index 0 $ranked] 0 5] {
    set net [lindex $item 2]
    for {set level 0} {$level < 4 && $net ne "NULL" && $net ne $pixel_net} {incr level} {
      if {$net ni $nets} { lappend nets $net }
      set above [[[$net getFirstOutput] getInst] findITerm A]
      set net [expr {$above eq "NULL" ? "NULL" : [$above getNet]}]
    }
  }
  lassign [hang $leaf $nets $::tree(free)] net size late early repeaters
  utl::info FLW 951 [format "%s on %s as %s after %d repeaters: %+.3f / %+.3f ns from the mean of the free flops (slow / fast)" \
    [$leaf getName] [$net getName] $size $repeaters $late $early]
}

# The leaves load the nets they hang on, so heavy nets are split again.
for {set round 1} {$round <= 3} {incr round} {
  global_connect
  estimate_parasitics -placement
  set split [split_heavy]
  utl::info FLW 958 "after the leaves, round $round: $split heavy clock nets split"
  if {$split == 0} break
}

# Registers on branch nets (release 1.1, BDE_BRANCH_SINK_BUF)
# The tree builder leaves a few registers on nets that also drive buffers, and such a net runs hundreds of um. In run
# c4 a register on a split's net read 204 ps of clock slew at the typical corner (limit 150). Each such register gets
# a buffer of its own at its place, one level below the net.
if {[info exists ::env(BDE_BRANCH_SINK_BUF)]} {
  set isolated 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[output_of [$iterm getInst]] ne ""} {
        incr buffers
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend registers $iterm
      }
    }
    if {$buffers == 0} continue
    foreach register $registers {
      lassign [[$register getInst] getLocation] x y
      new_buffer clock_sink_[incr isolated] $::env(BDE_BRANCH_SINK_BUF) $x $y $net [list $register]
    }
  }
  utl::info FLW 959 "$isolated registers on branch nets moved below a buffer of their own"
}

# gated and free branches
# The tree builder balances them at one corner only. Where the branches part, one side gets the delay buffers whose
# offset is smallest at both corners.
global_connect
estimate_parasitics -placement
read_tree $pixel_net
set gate ""
foreach item $::tree(buffers) {
  if {[is_gate [lindex $item 0]]} { set gate [lindex $item 0] }
}
if {$gate eq "" || [llength $::tree(gated)] == 0 || [llength $::tree(free)] == 0} {
  utl::error FLW 953 "no clock gate with gated and free flops on clk_pix"
}

# nets from the gate up to the port, then the first of them with a free branch
set path {}
set net [[$gate findITerm CLK] getNet]
while {$net ne $pixel_net} {
  set path [linsert $path 0 $net]
  set driver [[$net getFirstOutput] getInst]
  set net [[$driver findITerm A] getNet]
}
set free_roots {}
set gated_roots {}
set split ""
foreach net $path {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [output_of [$iterm getInst]]
    if {$output eq "" || [lsearch -exact $path [$output getNet]] < 0} {
      lappend free_roots $iterm
    } else {
      lappend gated_roots $iterm
    }
  }
  if {[llength $free_roots]} {
    set split $net
    break
  }
  set gated_roots {}
}
if {$split eq ""} {
  utl::error FLW 954 "the gated and free branches of clk_pix do not part"
}

set free_pins $::tree(free)
set gated_pins $::tree(gated)
set before [offset $free_pins $gated_pins]
set best [list [worst $before] {} free $before]
foreach side {free gated} {
  foreach chain {clkbuf_4 clkbuf_8 clkbuf_16 {clkbuf_4 clkbuf_4} {clkbuf_8 clkbuf_8} {clkbuf_16 clkbuf_16}} {
    set inserted [insert_chain $chain $split [set ${side}_roots]]
    estimate_parasitics -placement
    set after [offset $free_pins $gated_pins]
    if {[worst $after] < [lindex $best 0]} { set best [list [worst $after] $chain $side $after] }
    remove_chain $inserted
  }
}
lassign $best off chain side after
insert_chain $chain $split [set ${side}_roots]
utl::info FLW 955 [format "%s on the %s branch: free flops %+.3f / %+.3f ns from the gated ones before, %+.3f / %+.3f ns after (slow / fast)" \
  [expr {[llength $chain] ? $chain : "no delay"}] $side {*}$before {*}$after]

source $::env(BDE_ROOT)/flow/scan_port_buffers.tcl
global_connect
source $::env(BDE_ROOT)/flow/tie_padding.tcl
detailed_placement

# ORFS has unset SDC_FILE by now, so the flow passes the path as BDE_SDC.
set ::clock_tree_built 1
source $::env(BDE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
