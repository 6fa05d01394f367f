# Antenna diodes at the SRAMs' pins
#
# The kit's antenna rule counts a driver or a diode only from the metal that
# joins it to the gate. An SRAM input's gates and part of its wire lie inside
# the macro (that wire takes up to 41% of the ratio limit), and a route that
# comes down to the pin from a higher metal leaves its lower metal joined to
# those gates alone until the higher metal is made. The same holds for a
# gate that an SRAM output drives, whose driver lies inside the macro.
# check_antennas and repair_antennas do not see the macro's own gates and
# wire in full, so each such pin gets an sg13g2_antennanp of its own:
#
# - each SRAM input, unless a tie cell within SRAM_DIODE_PIN_REACH drives
#   it, since the tie cell's output diffusion is a diode beside the pin;
# - each cell input on a net that an SRAM output drives.
#
# A pin that already has an antenna cell on its net within reach keeps it,
# so the procedure can run again after any repair that moves an SRAM pin
# onto a new net. The diode is placed at the pin and legalized by the
# caller, which lands it in the first row below the macro's pin halo.

# Reach from an SRAM pin. The pin halo is 40 um deep, and the cells in the
# rows below it land up to 85 um from the pin they serve. A 90 um wire on
# one 0.2 um2 SRAM input gate adds about 90 to the ratio, which stays under
# the limit of 200 beside the macro's own wire (at most 41% of it).
set ::sram_diode_pin_reach 90.0
# Reach from a cell's input pin
set ::sram_diode_gate_reach 15.0

proc cutter_sram_diodes {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "sram_diodes: no sg13g2_antennanp in the library"
  }

  # Pins to protect: {iterm reach kind}
  set targets {}
  set tied 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load eq $iterm || [$load isOutputSignal]} continue
          set load_master [[$load getInst] getMaster]
          if {[$load_master isBlock] || [$load_master getType] eq "CORE_ANTENNACELL"} continue
          lappend targets [list $load $::sram_diode_gate_reach gate]
        }
      } elseif {[$iterm isInputSignal]} {
        lappend targets [list $iterm $::sram_diode_pin_reach sram]
      }
    }
  }

  set added 0
  set kept 0
  set index 0
  foreach target $targets {
    lassign $target iterm reach kind
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "sram_diodes: no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set limit [expr {$reach * $dbu}]

    # A diode already within reach, or for an SRAM input a tie cell driver
    set protector ""
    foreach other [[$iterm getNet] getITerms] {
      if {$other eq $iterm} continue
      set other_master [[$other getInst] getMaster]
      if {[$other_master getType] eq "CORE_ANTENNACELL"} {
        set kind_found diode
      } elseif {$kind eq "sram" && [$other isOutputSignal] &&
                [string match sg13g2_tie* [$other_master getName]]} {
        set kind_found tie
      } else {
        continue
      }
      lassign [$other getAvgXY] other_found ox oy
      if {$other_found && abs($ox - $x) + abs($oy - $y) <= $limit} {
        set protector $kind_found
        break
      }
    }
    if {$protector eq "tie"} {
      incr tied
      continue
    } elseif {$protector eq "diode"} {
      incr kept
      continue
    }

    while {[$block findInst $prefix$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master $prefix$index]
    $diode setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr added
  }
  puts "sram_diodes: [llength $targets] pins, $added diodes added, $kept kept, $tied SRAM inputs driven by a tie cell beside them"
  return $added
}
