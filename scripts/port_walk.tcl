# Registers behind a port's net: the search walks through combinational cells and stops at
# registers (ASAP7 flip-flops and latches) and at macros. OpenSTA's get_fanin crashes on these
# databases. Shared by the port-skew check and the top's clock tree.
set ::register_pattern {^(DFF|SDF|DHL|DLL)}
proc walk {net direction found_name seen_name depth} {
  upvar $found_name found $seen_name seen
  set key [get_full_name $net]
  if {[dict exists $seen $key] || $depth > 40} return
  dict set seen $key 1
  foreach pin [get_pins -quiet -of_objects $net] {
    set pin_direction [get_property $pin direction]
    if {($direction eq "forward" && $pin_direction ne "input") ||
        ($direction eq "backward" && $pin_direction ne "output")} continue
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    if {[regexp $::register_pattern [$cell name]]} {
      dict set found $inst 1
      continue
    }
    set next [expr {$direction eq "forward" ? "output" : "input"}]
    foreach other [get_pins -quiet -of_objects $inst] {
      if {[get_property $other direction] ne $next} continue
      # an unconnected pin gives NULL here, not an empty list
      set other_net [get_nets -quiet -of_objects $other]
      if {$other_net ne "" && $other_net ne "NULL"} {
        walk $other_net $direction found seen [expr {$depth + 1}]
      }
    }
  }
}
