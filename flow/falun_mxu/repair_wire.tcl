# LONG WIRES IN REPAIR
# Sourced ahead of the placement's and the global route's repair. In run
# top-route-bc092e6 repair left nets of up to 240 um behind one buffer (the
# BUFx12 wire20349 to place11736 at 559.7 um), judged on the estimate, and
# the routed wires gave 640 ps of slew against 320 at the far load: 102 cell
# pins were over the limit at sign-off. The flow's helper gives repair_design
# no wire length, so it is given here: no wire longer than TOP_MAX_WIRE_UM.
proc repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing, wires up to $::env(TOP_MAX_WIRE_UM) um..."
  set args [list -verbose -max_wire_length $::env(TOP_MAX_WIRE_UM)]
  foreach {name flag} {CAP_MARGIN -cap_margin SLEW_MARGIN -slew_margin} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend args $flag $::env($name)
    }
  }
  log_cmd repair_design {*}$args
}
