# the top's chain inputs are timed for setup in func and mbist against both
# clocks' budgets, and their hold delay cells use most of that window. where
# such a path has less than 0.15 ns of setup, its delay cells are swapped one
# at a time for the shortest of the kit's, as long as the endpoint keeps its
# hold margin. the repair cannot do this, since the three delay cells have no
# common footprint. the first round's route took 0.14 ns from such a path
# against its estimate.
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set setup_target 0.15
set swapped 0
set tried {}
for {set round 0} {$round < 50} {incr round} {
  # paths go stale once a cell is replaced, so each round asks for them again
  set target {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 100 -endpoint_path_count 1] {
    if {![string match scan_in* [get_full_name [get_property $path startpoint]]]} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      set master [get_property [get_lib_cells -of_objects [get_cells $cell]] name]
      if {$master in {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1} && $cell ni $tried} {
        set target [list $cell $master [get_full_name [get_property $path endpoint]]]
        break
      }
    }
    if {$target ne {}} {
      break
    }
  }
  if {$target eq {}} {
    break
  }

  lassign $target cell master endpoint
  lappend tried $cell
  replace_cell [get_cells $cell] sg13g2_dlygate4sd1_1
  set hold [get_property [get_pins $endpoint] slack_min]
  if {$hold < $margin} {
    replace_cell [get_cells $cell] $master
    continue
  }
  incr swapped
  utl::info FLW 966 [format "%s: %s for sg13g2_dlygate4sd1_1, setup %.3f hold %.3f ns at %s" \
    $cell $master [get_property [get_pins $endpoint] slack_max] $hold $endpoint]
}
utl::info FLW 965 "$swapped delay cells on chain inputs swapped for setup"
