# Port buffers for the scan ports that the stitching, which comes after buffer_ports, left connected straight to a flop

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]

  # already buffered: the port's net holds one pin, a buffer's
  set pins [$net getITerms]
  set only [lindex $pins 0]
  if {[llength $pins] == 1 && [[$only getInst] findITerm A] ne "NULL" && [[$only getInst] findITerm X] ne "NULL"
      && ![[[$only getInst] getMaster] isSequential]} continue

  # the buffer at the pin, inside the core
  set name scan_port_buffer_[string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2720)}]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_net]
  if {$input} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    # The port keeps its net, which carries the port's name, and the flop's pins move to the new net, so that no
    # net inside the block is named like a port bit (a netlist reader would merge the two).
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  incr added
}
global_connect
utl::info FLW 960 "$added scan ports buffered"
