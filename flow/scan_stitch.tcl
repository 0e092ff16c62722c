# Scan stitching by location, after global placement
# Each clock domain gets one chain from its scan_in bit to its scan_out bit.
# A flop whose output feeds only the next flop's data pin, such as the first
# stage of a synchronizer, is kept directly ahead of that flop, so a chain
# never ends on a first stage and never adds a load between two stages.
set block [ord::get_db_block]

proc scan_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The one flop whose data pin a net leads to through at most two gates,
# each the only load of the net before it, or nothing. A synchronizer's
# first stage reaches its second stage this way through its reset gate.
proc next_stage {net domain {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]] || [llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  set name [$inst getName]
  if {[dict exists $domain $name]} {
    return [expr {[[$load getMTerm] getName] eq "D" ? $name : ""}]
  }
  if {$depth >= 2 || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    return ""
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  if {[llength $outputs] != 1} {
    return ""
  }
  return [next_stage [lindex $outputs 0] $domain [expr {$depth + 1}]]
}

proc pin_centre {bterm dbu} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set chained 0
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock bit
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 920 "no scan_in or scan_out bit $bit for $clock"
  }

  # Scan flops of this clock
  set domain {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain [$inst getName] $inst
    }
  }
  if {![dict size $domain]} {
    utl::error FLW 921 "no scan flops on $clock"
  }

  # Groups of stages that must stay together
  set follows {}
  set led {}
  dict for {name inst} $domain {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set next [next_stage $net $domain]
    if {$next ne "" && $next ne $name && ![dict exists $led $next]} {
      dict set follows $name $next
      dict set led $next $name
    }
  }
  set groups {}
  dict for {name inst} $domain {
    if {[dict exists $led $name]} continue
    set group [list $name]
    while {[dict exists $follows [lindex $group end]]} {
      set next [dict get $follows [lindex $group end]]
      if {$next in $group} break
      lappend group $next
    }
    lappend groups $group
  }
  set grouped [llength [concat {*}$groups]]
  if {$grouped != [dict size $domain]} {
    utl::error FLW 922 "$clock: $grouped of [dict size $domain] flops in groups, a closed loop of stages"
  }

  # Serpentine order over bands, from the band and the side of the scan input
  lassign [ord::get_die_area] x0 y0 x1 y1
  set count [llength $groups]
  set bands [expr {max(1, int(round(sqrt($count * ($y1 - $y0) / (3.0 * ($x1 - $x0))))))}]
  set dbu [$block getDbUnitsPerMicron]
  lassign [pin_centre $scan_in $dbu] in_x in_y
  lassign [pin_centre $scan_out $dbu] out_x out_y
  set middle [expr {($x0 + $x1) / 2}]
  set upward [expr {$in_y < ($y0 + $y1) / 2}]
  set eastward [expr {$in_x < $middle}]
  # An even count of bands ends the chain on the side where it began.
  if {($bands % 2 == 0) != (($in_x < $middle) == ($out_x < $middle))} {
    incr bands
  }
  set height [expr {($y1 - $y0) / $bands}]
  set keyed {}
  foreach group $groups {
    lassign [[dict get $domain [lindex $group 0]] getLocation] x y
    set band [expr {min($bands - 1, int(($y / double($dbu) - $y0) / $height))}]
    set rank [expr {$upward ? $band : $bands - 1 - $band}]
    set along [expr {($rank % 2 == 0) == $eastward ? $x : -$x}]
    lappend keyed [list $rank $along $group]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }

  # Stitch: scan_in, QN to SI along the chain, scan_out
  set previous [$scan_in getNet]
  foreach name $ordered {
    set inst [dict get $domain $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [scan_net $block [$inst findITerm QN]]
  }
  set tie [$scan_out getNet]
  $scan_out disconnect
  if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && ![llength [$tie getBTerms]]} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }

  # The chain leaves through a port buffer of its own, because the last
  # flop's output also feeds logic and port buffering ran before the stitch.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out${bit}_buffer"]
  [$buffer findITerm A] connect $previous
  set buffered [odb::dbNet_create $block "scan_out${bit}_buffered"]
  [$buffer findITerm Y] connect $buffered
  $scan_out connect $buffered
  lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
  set x [expr {min(max($out_x, $core_x0), $core_x1 - 1)}]
  set y [expr {min(max($out_y, $core_y0), $core_y1 - 1)}]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 923 "$clock: [llength $ordered] flops from scan_in\[$bit\] to scan_out\[$bit\] in $bands bands"
  incr chained [llength $ordered]
}

global_connect

# Every scan flop must be on a chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $chained} {
  utl::error FLW 924 "$chained of $scan_flops scan flops on chains"
}
