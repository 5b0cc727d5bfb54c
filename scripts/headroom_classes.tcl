# Headroom of a routed database by path class, one mode at one corner in a session of its own, as at sign-off:
# for every endpoint its worst setup and hold path, sorted into classes by start and end, with the number failing and
# the worst slack of each class. With HEADROOM_PATHS set, the worst paths of the session are written out in full,
# each stage with its cell, its place on the floorplan and the distance from its driver.
# (openroad -exit scripts/headroom_classes.tcl, with HEADROOM_ODB, HEADROOM_CELLS, HEADROOM_SRAM, HEADROOM_SPEF,
# HEADROOM_MODE, HEADROOM_OUT and CLK_PIX_PERIOD at the period under test)

foreach name {HEADROOM_ODB HEADROOM_CELLS HEADROOM_SRAM HEADROOM_SPEF HEADROOM_MODE HEADROOM_OUT CLK_PIX_PERIOD} {
  if {![info exists ::env($name)]} { utl::error FLW 970 "headroom: $name is not set" }
}
foreach name [concat {HEADROOM_ODB HEADROOM_CELLS HEADROOM_SRAM} [expr {$::env(HEADROOM_SPEF) eq "placement" ? "" : "HEADROOM_SPEF"}]] {
  if {![file readable $::env($name)]} { utl::error FLW 971 "headroom: $::env($name) is missing" }
}
read_liberty $::env(HEADROOM_CELLS)
read_liberty $::env(HEADROOM_SRAM)
read_db $::env(HEADROOM_ODB)

# HEADROOM_SPEF=placement estimates every net from its pin places, for a layout whose changed nets have no wiring yet
if {$::env(HEADROOM_SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(HEADROOM_SPEF)
}
set ::clock_tree_built 1
set mode $::env(HEADROOM_MODE)
read_sdc flow/constraints/bde_$mode.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set apb_ports {paddr* psel penable pwrite pwdata* prdata* pready pslverr}
proc port_matches {name patterns} {
  foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}

proc clock_name {clock} {
  if {$clock in {"" NULL}} { return "" }
  return [get_name $clock]
}

# the class of a path, from its start and end
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  if {$start_port && $start_name in {rst_pix_n presetn}} { return reset }
  if {!$end_port && [regexp {/(RESET_B|SET_B)$} $end_name]} { return reset }
  if {($start_port && [port_matches $start_name $::apb_ports]) || ($end_port && [port_matches $end_name $::apb_ports])} {
    return apb_crossing
  }
  if {$start_clock ne $end_clock || $start_clock eq "pclk"} { return apb_crossing }
  if {$end_port} { return [expr {[string match vout_* $end_name] ? "video_out" : "other_port"}] }
  if {$start_port} { return [expr {[string match vin_* $start_name] ? "video_in" : "other_port"}] }
  set end_cell [get_property [get_cells -of_objects $end] ref_name]
  set start_cell [get_property [get_cells -of_objects $start] ref_name]
  if {[string match sky130_sram* $end_cell]} { return sram_in }
  if {[string match sky130_sram* $start_cell]} { return sram_read }
  if {[string match *lclkp* $end_cell]} { return clock_gate }
  return reg_to_reg
}

set classes {reg_to_reg sram_read sram_in clock_gate video_in video_out apb_crossing reset other_port}
set out [open $::env(HEADROOM_OUT).txt w]
puts $out "# headroom: [file normalize $::env(HEADROOM_ODB)], mode $mode, cells [file tail $::env(HEADROOM_CELLS)],\
  clk_pix [get_property [get_clocks clk_pix] period] ns"
foreach {check side limit} {setup max 0.0 hold min 0.05} {
  foreach class $classes {
    set count($class) 0
    set failing($class) 0
    set worst($class) ""
    set worst_at($class) ""
  }
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} { utl::error FLW 972 "headroom: no $check path in mode $mode" }
  foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    incr count($class)
    if {$slack < $limit} { incr failing($class) }
    if {$worst($class) eq "" || $slack < $worst($class)} {
      set worst($class) $slack
      set worst_at($class) [get_full_name [get_property $path endpoint]]
      set worst_path($class) $path
    }
  }
  foreach class $classes {
    if {$count($class) == 0} continue
    puts $out [format "%s %s %s endpoints %d failing %d worst %.3f at %s" $check $class $mode $count($class) \
      $failing($class) $worst($class) $worst_at($class)]
  }
  # The SRAM read path starts at the macro's clock pin on the falling edge: its first stage is the macro's access
  # (clock to dout, with the instance derate), and the longest access that the capture flop still meets is that
  # access plus the path's slack.
  # The path's points begin at dout, so the clock pin's arrival is read from the expanded report of the same path.
  if {$check eq "setup" && $count(sram_read) > 0} {
    sta::redirect_string_begin
    report_checks -path_delay max -to $worst_at(sram_read) -format full_clock_expanded -digits 4
    set text [sta::redirect_string_end]
    set clock_at ""
    set data_at ""
    foreach line [split $text \n] {
      if {[regexp {^\s*\S+\s+(\S+)\s+[v^]\s+(\S+/clk[01]) \(} $line -> time pin]} { set clock_at $time; set clock_pin $pin }
      if {[regexp {^\s*\S+\s+(\S+)\s+[v^]\s+(\S+/dout[01]\[\d+\]) \(} $line -> time pin]} { set data_at $time; set data_pin $pin }
    }
    if {$clock_at eq "" || $data_at eq ""} {
      utl::error FLW 973 "headroom: no macro clock or dout stage in the SRAM read path to $worst_at(sram_read)"
    }
    set access [expr {$data_at - $clock_at}]
    puts $out [format "access sram_read %s clock %s data %s access %.3f slack %.3f longest %.3f" $mode $clock_pin $data_pin \
      $access $worst(sram_read) [expr {$access + $worst(sram_read)}]]
  }
}

# transition and capacitance limits of the mode's constraints and the libraries
puts $out [format "limits %s slew %d capacitance %d" $mode [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]

# With HEADROOM_ENDPOINTS set, the worst setup and hold slack at each pin that the file lists.
if {[info exists ::env(HEADROOM_ENDPOINTS)] && $::env(HEADROOM_ENDPOINTS) ne ""} {
  foreach name [split [string trim [read_text $::env(HEADROOM_ENDPOINTS)]] "\n"] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { utl::error FLW 974 "headroom: no pin $name" }
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} { utl::error FLW 975 "headroom: no $check path to $name in mode $mode" }
      puts $out [format "endpoint %s %s %s slack %.3f" $check $mode $name [get_property [lindex $paths 0] slack]]
    }
  }
}

# the worst setup paths in full, with each stage's place and its distance from the driver of its net
proc pin_place {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [[$db_pin getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[info exists ::env(HEADROOM_PATHS)] && $::env(HEADROOM_PATHS) ne ""} {
  set file [open $::env(HEADROOM_OUT)_paths.txt w]
  set number 0
  foreach path [find_timing_paths -path_delay max -group_path_count $::env(HEADROOM_PATHS) -endpoint_path_count 1 -sort_by_slack] {
    incr number
    puts $file [format "path %d: %s, slack %.3f ns, from %s to %s" $number [path_class $path] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $file [format "  %-60s %-32s %9s %9s %9s %9s" pin cell arrival x_um y_um from_um]
    set last ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lassign [pin_place $pin] x y
      set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
      set distance ""
      if {$last ne "" && [get_property $pin direction] eq "input"} {
        lassign $last lx ly
        set distance [format %.1f [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]]
      }
      if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} { set last [list $x $y] }
      puts $file [format "  %-60s %-32s %9.3f %9.1f %9.1f %9s" [get_full_name $pin] $cell [get_property $point arrival] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
    }
  }
  close $file
}
close $out
puts "headroom: written $::env(HEADROOM_OUT).txt"
