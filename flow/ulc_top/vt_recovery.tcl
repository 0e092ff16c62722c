# Threshold recovery at the end of the routed ECO, with both modes loaded
set recovery_share $::env(VT_RECOVERY_SHARE)
set setup_margin $::env(VT_RECOVERY_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# Kit cells and SLVT cells, counted as the SLVT figure counts them
proc flavour_counts {} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
    incr cells
    if {$flavour eq "SL"} {
      incr fast
    }
  }
  list $cells $fast
}

# Worst slack of the paths through a cell, over every scene of both modes
proc through_slack {inst property} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold through the cell and through the drivers of its inputs, because LVT
# inputs load those drivers a little less and make them faster
proc hold_slack {inst} {
  set worst [through_slack $inst slack_min]
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set slack [get_property [sta::db_to_sta_pin $driver] slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Least share of the slew limit left on the cell's output nets. A net whose
# check can't be read counts as having none left.
proc slew_in_hand {inst} {
  set least 1.0
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    sta::redirect_string_begin
    set failed [catch {report_check_types -net [$net getName] -max_slew}]
    set text [sta::redirect_string_end]
    set rows [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text]
    if {$failed || ![llength $rows]} {
      return -1.0
    }
    foreach {row limit slew slack} $rows {
      set least [expr {min($least, $slack / $limit)}]
    }
  }
  return $least
}

proc block_slack {kind} {
  sta::time_sta_ui [sta::worst_slack_cmd $kind]
}

lassign [flavour_counts] cells fast
set needed [expr {$fast - int(floor($recovery_share * $cells / 100.0))}]
utl::info FLW 980 [format "SLVT %d of %d cells (%.1f%%), %d to go back for %s%%" \
  $fast $cells [expr {100.0 * $fast / $cells}] [expr {max($needed, 0)}] $recovery_share]
set setup_before [block_slack max]
set hold_before [block_slack min]

# Candidates, most slack first
set db [ord::get_db]
set candidates {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set ref [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $ref]} continue
  if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
  set master [$db findMaster $ref]
  set twin [$db findMaster [regsub {_SL$} $ref _L]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
  # Registers and clock cells keep their flavour, since their clock pins
  # load the balanced tree
  set clocked 0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin clocks] ne ""} {
      set clocked 1
      break
    }
  }
  if {$clocked} continue
  set slack [through_slack $inst slack_max]
  if {$slack < 1e20 && $slack >= $setup_margin} {
    lappend candidates [list $slack $inst $ref [$twin getName]]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
utl::info FLW 981 "[llength $candidates] SLVT cells with at least $setup_margin ps of setup slack"

# Rounds of swaps. LVT and SLVT twins have the same footprint and pins, so
# no wire moves and the extracted parasitics stay valid. With the whole
# round in place, a swap is taken back where setup through the cell fell
# under the margin, hold under HOLD_SLACK_MARGIN, or its output slew into
# the 10% of the limit that repair_design keeps, because sign-off reads
# slews a few percent slower.
set round 0
while {$needed > 0 && [llength $candidates]} {
  incr round
  set batch [lrange $candidates 0 [expr {$needed - 1}]]
  set candidates [lrange $candidates $needed end]
  foreach candidate $batch {
    lassign $candidate slack inst fast_cell slow_cell
    replace_cell $inst $slow_cell
  }
  set back 0
  foreach candidate $batch {
    lassign $candidate slack inst fast_cell slow_cell
    if {[through_slack $inst slack_max] < $setup_margin || [hold_slack $inst] < $hold_margin ||
        [slew_in_hand $inst] < 0.1} {
      replace_cell $inst $fast_cell
      incr back
    } else {
      incr needed -1
    }
  }
  utl::info FLW 982 [format "round %d: %d cells with %.1f to %.1f ps of setup slack to LVT, %d taken back" \
    $round [llength $batch] [lindex $batch 0 0] [lindex $batch end 0] $back]
}

lassign [flavour_counts] cells fast
utl::info FLW 983 [format "SLVT %d of %d cells (%.1f%%); worst setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  $fast $cells [expr {100.0 * $fast / $cells}] $setup_before [block_slack max] $hold_before [block_slack min]]
