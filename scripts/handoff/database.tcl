# DATABASE
set odb $::env(HANDOFF_ODB)
read_db $odb
set block [ord::get_db_block]
set design [$block getName]
set out $::env(HANDOFF_OUT)
file mkdir $out/netlist

# NETLISTS
# The LVS netlist keeps every instance and the supply pins. The simulation netlist drops the
# physical-only masters by their LEF class, as ORFS's final report does.
set physical_classes {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP* COVER* RING PAD_SPACER}
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach class $physical_classes {
      if {[string match $class [$master getType]]} {
        lappend physical_masters [$master getName]
        break
      }
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr physical_count
  }
}
if {$physical_count == 0} {
  error "handoff: $odb holds no fill, tap or decap cell, so it is no final database"
}
puts "handoff: $physical_count of [llength [$block getInsts]] instances in $design are physical only"

write_verilog -include_pwr_gnd $out/netlist/$design.lvs.v
write_verilog -remove_cells $physical_masters $out/netlist/$design.v

# ABSTRACT
# As ORFS's generate_abstract writes it. The tile's abstract comes from its views instead.
if {!$::env(HANDOFF_ABSTRACT)} {
  exit
}

# The supply pins of the database are only where the top straps meet the die's edge, and the
# abstract blocks that layer whole, so the chip's bumps would find no pin over the die. Each strap
# on the highest layer of a supply net becomes a pin shape of that net in this session alone.
set tech [ord::get_db_tech]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  set top_level 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        set top_level $level
        set straps {}
      }
      if {$level == $top_level} {
        lappend straps $box
      }
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq "" || ![llength $straps]} {
    error "handoff: supply net [$net getName] has no pin or no strap"
  }
  set pin [odb::dbBPin_create $port]
  foreach box $straps {
    odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  $pin setPlacementStatus FIRM
  puts "handoff: [llength $straps] straps on [[[lindex $straps 0] getTechLayer] getName] as pins of [$net getName]"
}

file mkdir $out/lef
write_abstract_lef -bloat_occupied_layers $out/lef/$design.lef
