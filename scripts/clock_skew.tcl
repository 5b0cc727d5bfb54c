# Clock arrivals and slews of the routed bde at one corner and mode, for scripts/clock_skew.py
# (openroad -exit scripts/clock_skew.tcl, with SKEW_ODB, SKEW_SDC, SKEW_LIBS, SKEW_RULES, SKEW_SPEF and SKEW_OUT set)

# limits on clock paths, as the SDC sets them
set ::clock_path_limits {}
rename set_max_transition skew_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value [lindex [lmap word $args { expr {[string is double -strict $word] ? $word : [continue]} }] 0]
    set clocks [lindex $args end]
    lappend ::clock_path_limits [list [lmap clock $clocks { get_name $clock }] $value]
  }
  skew_set_max_transition {*}$args
}

foreach library $::env(SKEW_LIBS) { read_liberty $library }
read_db $::env(SKEW_ODB)
set block [ord::get_db_block]

# parasitics, extracted once for each corner
if {![file exists $::env(SKEW_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SKEW_RULES)
  write_spef $::env(SKEW_SPEF).part
  file rename -force $::env(SKEW_SPEF).part $::env(SKEW_SPEF)
}
read_spef $::env(SKEW_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(SKEW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set out [open $::env(SKEW_OUT) w]
foreach item $::clock_path_limits { puts $out "limit\t[join [lindex $item 0] ,]\t[lindex $item 1]" }

proc arrival {name} {
  set pin [get_pins $name]
  return [format "%.4f\t%.4f" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# register latencies at their active edge, midway between early and late, as the port budgets count them
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    puts $out "register\t$clock\t[sta::get_full_name $pin]\t[format %.4f [sta::time_sta_ui [lindex [dict values $corners] 0]]]"
  }
}

# The leaf of a clock pin: its net, or for a pin under a chunk buffer of a leaf group (flow/clock_leaves.tcl), the
# group's net that drives the chunk buffers
proc leaf_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return none }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clock_chunk_* [[$driver getInst] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return none }
  }
  return [$net getName]
}

# each macro's clk0 and the flops on its dout0 nets, with the leaf of each clock pin
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set clock_pin [$macro findITerm clk0]
  set clock_net [leaf_net $clock_pin]
  puts $out "macro\t[$macro getName]\t[$clock_pin getName]\t$clock_net\t[arrival [$clock_pin getName]]"
  foreach iterm [$macro getITerms] {
    if {![string match {dout0*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      set flop_clock [[$load getInst] findITerm CLK]
      if {$flop_clock eq "NULL"} {
        puts $out "capture\t[$macro getName]\t[$load getName]\tnone\tnone\tnone"
        continue
      }
      set flop_net [leaf_net $flop_clock]
      puts $out "capture\t[$macro getName]\t[$flop_clock getName]\t$flop_net\t[arrival [$flop_clock getName]]"
    }
  }
}

# slew at every pin of each clock's tree: buffers, gates and clock pins
proc tree_slews {out clock net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$iterm getName]]
    puts $out "slew\t$clock\t[$iterm getName]\t[format %.4f [get_property $pin slew_max]]"
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    foreach name {X Y GCLK} {
      set output [$inst findITerm $name]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[[$inst getMaster] isSequential] && $name ne "GCLK"} continue
      puts $out "slew\t$clock\t[$output getName]\t[format %.4f [get_property [get_pins [$output getName]] slew_max]]"
      tree_slews $out $clock [$output getNet]
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} continue
    tree_slews $out [get_name $clock] [$bterm getNet]
  }
}
puts $out "end"
close $out
