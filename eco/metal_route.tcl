# Routing of a metal-only change on the spare cells, on met1 to met3 alone, with every other wire kept as it is.
# The script runs again in sessions of its own (METAL_SESSION scratch and final), since the router's database must be
# read from DEF: read from the .odb, it crashes.

set out [file normalize $::env(METAL_OUT)]
set kit [file normalize $::env(METAL_KIT)]
set threads [expr {[info exists ::env(METAL_THREADS)] ? $::env(METAL_THREADS) : 4}]
set session [expr {[info exists ::env(METAL_SESSION)] ? $::env(METAL_SESSION) : "patched"}]
file mkdir $out
source eco/common.tcl

set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lefs [list $platform/lef/sky130_fd_sc_hd_merged.lef $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
set listed [lsearch -all -inline -not [lmap line [split [read_text $::env(METAL_NETS)] "\n"] { string trim $line }] ""]
if {![llength $listed]} {
  utl::error FLW 1000 "no nets listed in $::env(METAL_NETS)"
}

proc read_design {def} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $def
}

# Centreline length of a routed net in um
proc wire_length {net} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set length 0
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    set previous [$path cget -point]
    while {[$paths getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      if {![[$path_shape cget -shape] isVia]} {
        incr length [expr {abs([$point getX] - [$previous getX]) + abs([$point getY] - [$previous getY])}]
      }
      set previous $point
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

if {$session eq "scratch"} {
  read_design $out/patched.def
  set block [ord::get_db_block]
  set started [clock milliseconds]

  # Every other net is held as special wiring with its own shapes, so the router neither moves nor lowers it.
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  set held 0
  set held_shapes 0
  set held_patches 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $listed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
          incr held_shapes
        }
      }

      # Patches (DEF RECT) are left out by the path iterator: the decoder gives their layer and point, and the wire's
      # own data their offsets.
      set patches {}
      for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
          lappend patches $index
        }
      }
      if {[llength $patches]} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 12} {
          if {$opcode == 4 || $opcode == 5} {
            lassign [$decoder getPoint] x y
          } elseif {$opcode == 8} {
            set patches [lassign $patches index]
            odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + [$wire getData $index]}] \
              [expr {$y + [$wire getData [expr {$index + 1}]]}] [expr {$x + [$wire getData [expr {$index + 2}]]}] \
              [expr {$y + [$wire getData [expr {$index + 3}]]}] NONE
            incr held_shapes
            incr held_patches
          }
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "metal: $held nets held as special wiring with $held_shapes shapes, $held_patches of them patches"

  # The metal fill stays in place, so it is given to the router as obstructions up to met3.
  set blocked 0
  foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 4} continue
    set rect [$fill getRect]
    odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    incr blocked
  }
  puts "metal: $blocked fill shapes on met1 to met3 taken as obstructions"
  puts [format "metal: held in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

  # changed nets
  set_routing_layers -signal met1-met3 -clock met1-met3
  global_route -allow_congestion -verbose
  set drc_report $out/scratch_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations [regexp -all -line {^\s*violation type} [read_text $drc_report]]
  set lengths [open $out/wire_length.txt w]
  foreach name $listed {
    set net [$block findNet $name]
    # a net left with its driver alone has nothing to route
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      puts $lengths [format "%s 0.00 single pin" $name]
      continue
    }
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 1001 "net $name has no wiring after detailed routing"
    }
    puts $lengths [format "%s %.2f" $name [wire_length $net]]
  }
  close $lengths
  puts "metal: $violations routing violations"
  if {$violations > 0} {
    utl::error FLW 1002 "the changed nets do not route clean on met1 to met3: $violations violations, see $drc_report"
  }
  write_def $out/scratch.def
  exit
}

if {$session eq "final"} {
  read_design $out/spliced.def
  set block [ord::get_db_block]

  # dont_touch by name from the patched database, since DEF does not carry it
  set patched [odb::dbDatabase_create]
  odb::read_db $patched [file normalize $::env(METAL_PATCHED_ODB)]
  set patched_block [[$patched getChip] getBlock]
  set held_insts 0
  foreach inst [$patched_block getInsts] {
    if {![$inst isDoNotTouch]} continue
    set copy [$block findInst [$inst getName]]
    if {$copy eq "NULL"} {
      utl::error FLW 1003 "instance [$inst getName] of the patched database is not in the spliced DEF"
    }
    $copy setDoNotTouch 1
    incr held_insts
  }
  set held_nets 0
  foreach net [$patched_block getNets] {
    if {![$net isDoNotTouch]} continue
    set copy [$block findNet [$net getName]]
    if {$copy eq "NULL"} {
      utl::error FLW 1004 "net [$net getName] of the patched database is not in the spliced DEF"
    }
    $copy setDoNotTouch 1
    incr held_nets
  }
  puts "metal: dont_touch set on $held_insts instances and $held_nets nets"
  if {![design_is_routed]} {
    utl::error FLW 1005 "the spliced design has unrouted nets"
  }

  write_db $out/6_final.odb
  set ::env(REPORTS_DIR) $out
  source $::env(FLOW_HOME)/scripts/util.tcl
  write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
  file copy -force [file rootname $::env(METAL_BASE_DEF)].sdc $out/6_final.sdc

  # The spliced DEF stands as the final DEF. Written again from this database, it would list the supply pins in
  # another order and lose the supply nets' entries under NETS, since read_def marks those connections special.
  file copy -force $out/spliced.def $out/6_final.def

  set antennas [check_antennas -report_file $out/antennas.log]
  set report [open $out/antennas.txt w]
  puts $report $antennas
  close $report
  exit
}

# Runs this script again in a session of its own and returns its run time in seconds.
proc run_session {name} {
  global out threads
  set started [clock milliseconds]
  set ::env(METAL_SESSION) $name
  if {[catch {exec openroad -no_splash -no_init -threads $threads -exit eco/metal_route.tcl >& $out/$name.log}]} {
    utl::error FLW 1006 "the $name session failed, see $out/$name.log"
  }
  return [expr {([clock milliseconds] - $started) / 1000.0}]
}
set times [dict create]

# patched DEF
set started [clock milliseconds]
read_db [file normalize $::env(METAL_PATCHED_ODB)]
set block [ord::get_db_block]
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1007 "listed net $name is not in the patched database"
  }
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    utl::error FLW 1008 "listed net $name still has wiring in the patched database"
  }
}
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getName] in $listed} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  utl::error FLW 1009 "[llength $open_nets] unlisted nets have no wiring: [lrange $open_nets 0 9]"
}
write_def $out/patched.def
dict set times patched [expr {([clock milliseconds] - $started) / 1000.0}]

dict set times scratch [run_session scratch]

# splice, checked against the base
set started [clock milliseconds]
if {[catch {exec python3 scripts/def_splice.py --patched $out/patched.def --scratch $out/scratch.def \
    --base $::env(METAL_BASE_DEF) --nets $::env(METAL_NETS) --lef $tech_lef --out $out/spliced.def >& $out/splice.log}]} {
  utl::error FLW 1010 "the splice failed, see $out/splice.log"
}
dict set times splice [expr {([clock milliseconds] - $started) / 1000.0}]

dict set times final [run_session final]

# GDS as the ECO rounds stream it, with the technology's LEF paths counted from this folder
set started [clock milliseconds]
file copy -force $tech_lef $out/klayout_tech.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit/sky130hd.lyt \
  --output $out/klayout.lyt --lef-files $out/klayout_tech.lef {*}$cell_lefs --reference-dir $out
set gds_in [list $platform/gds/sky130_fd_sc_hd.gds \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds]
file delete $out/6_final.gds
set failed [catch {exec klayout -zz -rd design_name=bde -rd in_def=$out/6_final.def -rd in_files=$gds_in -rd seal_file= \
  -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $out/gds.log}]
if {$failed || ![file exists $out/6_final.gds] || [regexp -nocase {warning|error} [read_text $out/gds.log]]} {
  utl::error FLW 1011 "streaming the GDS failed or warned, see $out/gds.log"
}
dict set times gds [expr {([clock milliseconds] - $started) / 1000.0}]

# summary
set violations [regexp -all -line {^\s*violation type} [read_text $out/scratch_drc.rpt]]
set antennas [string trim [read_text $out/antennas.txt]]
set summary [open $out/summary.txt w]
puts $summary "metal-only routing of [llength $listed] nets from [file normalize $::env(METAL_PATCHED_ODB)]"
puts $summary "routing violations $violations, antenna violations $antennas"
puts $summary [format "%-40s %12s" net "wire um"]
foreach line [split [string trim [read_text $out/wire_length.txt]] "\n"] {
  puts $summary [format "%-40s %12s" {*}$line]
}
dict for {step seconds} $times {
  puts $summary [format "%-8s %8.1f s" $step $seconds]
}
close $summary
puts [read_text $out/summary.txt]
if {$antennas > 0} {
  utl::error FLW 1012 "$antennas antenna violations, see $out/antennas.log"
}
