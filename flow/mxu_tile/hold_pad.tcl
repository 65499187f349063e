# HOLD PADDING
# repair_timing -hold stops gaining some 10 to 15 ps short on a few hundred
# endpoints (the fill inputs' registers, scan inputs) and then goes on adding
# a buffer an iteration without gain, past -max_iterations, for as long as it
# was left to run (over 20 minutes). Instead, each endpoint that misses hold
# with the margin, and has setup slack to spare, gets one buffer in front of
# it a round. Parasitics are estimated as the stage
# does (-placement or -global_routing).
proc pad_hold {margin rounds parasitics args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set skipped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    # Path ends go stale once a buffer is in, so the pins are taken first.
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
                   -endpoint_path_count 1 {*}$args] {
      lappend pins [get_property $end endpoint]
    }
    set padded 0
    foreach pin $pins {
      if {[get_property $pin slack_max] < 100.0} {
        dict set skipped [get_full_name $pin] 1
        continue
      }
      # output ports are left alone
      if {[catch {sta::sta_to_db_pin $pin} term] || $term eq "NULL"} {
        continue
      }
      lassign [$term getAvgXY] - x y
      incr added
      incr padded
      insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_pad_$added -net_name hold_pad_net_$added
    }
    if {$padded == 0} {
      break
    }
    estimate_parasitics $parasitics
    puts "hold padding round $round: $padded endpoints"
  }
  set left [llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 \
    -endpoint_path_count 1 {*}$args]]
  puts "hold padding: $added buffers, $left endpoints still within the margin, [dict size $skipped] left for lack of setup slack"
}
