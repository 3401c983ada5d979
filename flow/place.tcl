# Buffers from port buffering and repair join the supply nets.
global_connect

# PIN DIODES
# At the chip, the wires from the pads reach the core's inputs on Metal3 and
# Metal4 over up to 730 um, and the antenna rule counted them against the
# gate area inside the core alone (the receive B data inputs at a cumulative
# ratio of 513 against 200, chip around run 017). Every input pin gets a diode
# beside it, which the core's abstract gives as the pin's diffusion area.
# Clock inputs get none, because the tree builder's latency balancing stops
# with signal 11 on a diode at a clock's root.
set block [ord::get_db_block]
if {[$block findInst pin_diode_0] eq "NULL"} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] isSpecial]} continue
    if {[$bterm getName] in $clock_ports} continue
    set inst [odb::dbInst_create $block $diode pin_diode_$index]
    [$inst findITerm A] connect [$bterm getNet]
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 728 "Placed $index pin diodes."
  detailed_placement
  global_connect
}

# MACRO DIODES
# An SRAM input's gate already carries up to 41% of the antenna limit in the
# macro's own wiring, and the kit's rule counts a driver only from the metal
# layer that joins it to the gate. Every SRAM input driven by a cell gets a
# diode beside the pin, and so does every gate that an SRAM output drives,
# so that the diode joins the net on Metal2 and no later route can move the
# fault to another net. Tied inputs already have their tie cell beside the
# pin. Clock pins get none, as above.
if {[$block findInst macro_diode_0] eq "NULL"} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} { lappend gates $load }
        }
        continue
      }
      if {![$iterm isInputSignal]} continue
      if {[sta::is_clock [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]} continue
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} { lappend gates $iterm }
    }
  }
  set index 0
  foreach gate $gates {
    set inst [odb::dbInst_create $block $diode macro_diode_$index]
    [$inst findITerm A] connect [$gate getNet]
    set box [$gate getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 778 "Placed $index diodes at SRAM inputs and at the gates that SRAM outputs drive."
  detailed_placement
  global_connect
}

# CHAIN HEADS
# Port buffering leaves each chain head's scan input on the pin's own net,
# beside the buffer that now drives its data input. It is moved behind the
# buffer, so that every port reaches the core's cells through one.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  set buffered NULL
  foreach iterm [$net getITerms] {
    if {[string match input* [[$iterm getInst] getName]]} {
      set buffered [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  if {$buffered eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD"} continue
    $iterm disconnect
    $iterm connect $buffered
    incr moved
  }
}
if {$moved > 0} {
  utl::info FLW 751 "Moved $moved chain heads behind their port buffers."
}
