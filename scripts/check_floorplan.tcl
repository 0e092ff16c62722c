# Holds a placed level to its floorplan and scan targets.
# openroad -exit scripts/check_floorplan.tcl, with CHECK_LEVEL (ulc_lane or
# ulc_top), CHECK_DEF and CHECK_LEFS set. Prints one line a finding and
# FLOORPLAN PASS or FLOORPLAN FAIL; exits 1 on a failure.

set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc finding {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# Flow settings of the level and the routing limits of its specification
proc make_variable {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export $name\\s*:?=\\s*(.*)$" $text -> value]} {
    error "$file sets no $name"
  }
  return [string trim $value]
}
set config flow/$level/config.mk
set max_layer [make_variable $config MAX_ROUTING_LAYER]
set chains [make_variable $config SCAN_CHAINS]
set channel [open signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $channel] -> limit_layer
close $channel

# Settings
finding [expr {$max_layer eq $limit_layer}] "routing: flow's top layer $max_layer, specification's $limit_layer"

# Outline and utilization
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set lane_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] eq "ulc_lane"} {
      set lane_area [expr {$lane_area + $area}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$level eq "ulc_lane"} {
  set target 58.0
  set ratio [expr {$die_height / $die_width}]
  finding [expr {abs($ratio - 1.5) <= 0.05}] [format "outline: %.2f x %.2f um, height over width %.3f (1.5)" $die_width $die_height $ratio]
  set utilization [expr {100.0 * $cell_area / $core_area}]
} else {
  set target 52.0
  set ratio [expr {$die_width / $die_height}]
  finding [expr {abs($ratio - 2.0) <= 0.2}] [format "outline: %.2f x %.2f um, width over height %.3f (about 2)" $die_width $die_height $ratio]
  set die_area [expr {$die_width * $die_height}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($die_area - $lane_area)}]
}
finding [expr {abs($utilization - $target) <= 1.0}] [format "utilization: %.1f%% placed, target %.0f%% within 1 point" $utilization $target]

# Placement: every instance placed, macros inside the core and apart
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
finding [expr {$unplaced == 0}] "placement: $unplaced instances unplaced"
set overlaps {}
foreach first $macros {
  set box [$first getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend overlaps "[$first getName] outside the core"
  }
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} continue
    set other [$second getBBox]
    if {[$box xMax] > [$other xMin] && [$other xMax] > [$box xMin] && [$box yMax] > [$other yMin] && [$other yMax] > [$box yMin]} {
      lappend overlaps "[$first getName] overlaps [$second getName]"
    }
  }
}
finding [expr {![llength $overlaps]}] "macros: [llength $macros] placed, [llength $overlaps] outside or overlapping [lrange $overlaps 0 3]"

# Keep-outs: no standard cell within 0.5 um of a macro
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round(0.5 * $dbu)}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
finding [expr {![llength $intruders]}] "keep-outs: [llength $intruders] cells within 0.5 um of a macro [lrange $intruders 0 3]"

# Pin sides and layers
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
if {$level eq "ulc_lane"} {
  set sides {
    south {pcs_data* pcs_ctrl* rx_clk rx_rst_n}
    north {smp_* sec_* wreq_* wrsp_* meas_* core_clk core_rst_n}
    west {ring_in_* ring_clk ring_rst_n scan_in* scan_en scan_mode}
    east {ring_out_* scan_out*}
  }
} else {
  set sides {
    south {pcs* rx_clk* rx_rst*}
    north {mac_* core_clk core_rst_n}
    west {ring_* scan_*}
  }
}
set wrong {}
set high {}
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq ""} {
        set expected $side
      }
    }
  }
  set edge [pin_edge $bterm]
  if {$expected eq "" || $edge ne $expected} {
    lappend wrong "$name ($edge)"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend high $name
      }
    }
  }
}
finding [expr {![llength $wrong]}] "pin sides: [llength $wrong] ports off their edge [lrange $wrong 0 5]"
finding [expr {![llength $high]}] "pin layers: [llength $high] ports above $max_layer [lrange $high 0 5]"

# Supply pins on the top routing layer
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
finding [expr {[dict keys $supply_layers] eq [list $max_layer]}] "supply pins: on [dict keys $supply_layers], expected $max_layer"

if {$level eq "ulc_top"} {
  # Lanes: side by side on the south strip, upright, channels of 12 um at most
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] eq "ulc_lane" ? $inst : [continue]}}]]
  set problems {}
  set previous ""
  foreach lane $lanes {
    if {[$lane getOrient] ne "R0"} {
      lappend problems "[$lane getName] turned [$lane getOrient]"
    }
    if {[um [expr {[[$lane getBBox] yMin] - [$core yMin]}]] > 2.2} {
      lappend problems "[$lane getName] not on the south strip"
    }
    if {$previous ne ""} {
      set gap [um [expr {[[$lane getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$gap > 12.0} {
        lappend problems [format "channel of %.2f um" $gap]
      }
    }
    set previous $lane
  }
  finding [expr {[llength $lanes] == 4 && ![llength $problems]}] "lanes: [llength $lanes] in a row [lrange $problems 0 3]"

  # Each lane over its own PCS pins
  set astray {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^pcs([0-3])_} [$bterm getName] -> index]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set lane_box [[lindex $lanes $index] getBBox]
    if {[$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax]} {
      lappend astray [$bterm getName]
    }
  }
  finding [expr {![llength $astray]}] "PCS pins: [llength $astray] not under their lane [lrange $astray 0 3]"

  # SRAMs: facing pairs, MY and R0, or both flipped top to bottom (R180 and MX)
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}}]]
  set problems {}
  foreach {left right} $srams {
    set channel_width [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    set orients [list [$left getOrient] [$right getOrient]]
    if {$orients ni {{MY R0} {R180 MX}} || $channel_width < 8.0 || $channel_width > 10.0} {
      lappend problems [format "%s %s and %s %s, channel %.2f um" [$left getName] [$left getOrient] [$right getName] [$right getOrient] $channel_width]
    }
  }
  finding [expr {[llength $srams] == 16 && ![llength $problems]}] "SRAMs: [llength $srams] in pairs [lrange $problems 0 1]"

  # M7: one track in three free, and no supply wire on it
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  set reserved_tracks 0
  foreach x [$grid getGridX] {
    if {(($x - round(0.016 * $dbu)) / round(0.064 * $dbu)) % 3 == 2} {
      incr reserved_tracks
    }
  }
  finding [expr {$reserved_tracks == 0}] "M7 tracks: $reserved_tracks on positions kept for the chip"
  set covered 0
  set straps 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $m7} continue
        incr straps
        for {set x [$wire xMin]} {$x < [$wire xMax]} {incr x} {
          set offset [expr {($x - round(0.016 * $dbu)) % round(0.064 * $dbu)}]
          set track [expr {($x - round(0.016 * $dbu) - $offset) / round(0.064 * $dbu)}]
          if {$offset == 0 && $track % 3 == 2} {
            incr covered
          }
        }
      }
    }
  }
  finding [expr {$straps > 0 && $covered == 0}] "M7 supply: $straps wires, $covered over a kept track"
}

# Scan chains: from scan_in[k] through SI and QN to scan_out[k], one clock
# root each, every scan flop on a chain, no chain ending on a first stage
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return [$net getName]
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return [$net getName]
}
proc is_first_stage {inst root} {
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      set source [driver $net]
      if {$source eq ""} continue
      set cell [$source getInst]
      if {[$cell findITerm CLK] ne "NULL" && ![[$cell getMaster] isBlock]} {
        if {[clock_root $cell] ne $root} {
          return 1
        }
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}
# The second stage of a synchronizer whose first stage this flop is, or
# nothing: a first stage takes data from another clock domain, and its output
# leads, apart from scan inputs, only to one flop's data pin through at most
# two gates.
proc synchronizer_next {inst} {
  if {![is_first_stage $inst [clock_root $inst]]} {
    return ""
  }
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return ""
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
    if {[$cell findITerm CLK] ne "NULL"} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $cell : ""}]
    }
    set output ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      return ""
    }
    set net $output
  }
  return ""
}

# The next scan flop on a chain, or the net that reaches scan_out, through
# buffers and inverters that repair may have put on the way
proc chain_step {net scan_out} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[lsearch -exact [$net getBTerms] $scan_out] >= 0} {
        return [list "" $net]
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $cell $net]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|CKINV|INV)} [[$cell getMaster] getName]]} {
          set output [[$cell findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return [list "" ""]
}

set on_chains 0
set roots {}
foreach chain $chains {
  lassign [split $chain :] clock bit
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set length 0
  set chain_roots {}
  set last ""
  set ended 0
  set split 0
  set synchronizers 0
  while {!$ended && $length < 1000000} {
    lassign [chain_step $net $scan_out] next net
    if {$next eq ""} {
      set ended 1
      continue
    }
    incr length
    dict set chain_roots [clock_root $next] 1
    if {$last ne ""} {
      set second [synchronizer_next $last]
      if {$second ne ""} {
        incr synchronizers
        if {$second ne $next} {
          incr split
        }
      }
    }
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set reaches [expr {[$scan_out getNet] eq $net}]
  set first [expr {$last ne "" && [synchronizer_next $last] ne ""}]
  finding [expr {$reaches && $length > 0 && [dict size $chain_roots] == 1 && !$first && !$split}] \
    "chain $bit ($clock): $length flops, [dict size $chain_roots] clock roots, [expr {$reaches ? "reaches" : "does not reach"}] scan_out\[$bit\], $synchronizers synchronizers, $split split[expr {$first ? ", ends on a first stage" : ""}]"
  incr on_chains $length
  foreach root [dict keys $chain_roots] {
    dict lappend roots $root $bit
  }
}
set multiple [dict filter $roots script {root bits} {expr {[llength $bits] > 1}}]
finding [expr {![dict size $multiple]}] "chains: one clock root each, [dict size $multiple] with more than one"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
finding [expr {$scan_flops == $on_chains}] "chains: $on_chains of $scan_flops scan flops stitched"

# scan_en reaches its loads through buffers
set scan_enable [[$block findBTerm scan_en] getNet]
set fanout [llength [$scan_enable getITerms]]
finding [expr {$fanout <= 64}] "scan_en: port net drives $fanout pins"

puts [expr {$failures ? "FLOORPLAN FAIL ($failures)" : "FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
