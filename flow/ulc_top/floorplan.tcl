# ulc_top floorplan: lanes on the south strip, SRAM pairs above them, pins,
# placement regions and channel blockages
# The script runs in the floorplan step, after the rows and tracks exist.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# Placement grid for macros: 0.432 um is a whole number of sites (0.054) and
# of M4 and M5 tracks (0.048), 2.16 um a whole number of rows (0.27) and of
# M4 tracks, so every macro pin sits on a track.
set grid_x 0.432
set grid_y 2.16
proc on_grid {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

# Lanes: side by side over the strip of seven rows, 11.664 um apart
set lane_master [[ord::get_db] findMaster ulc_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set channel 11.664
set strip_rows 7
set lane_y [expr {$core_y0 + $strip_rows * 0.27}]
set row_width [expr {4 * $lane_width + 3 * $channel}]
set lane_x0 [expr {floor(($die_x0 + $die_x1 - $row_width) / 2 / $grid_x) * $grid_x}]

# SRAMs: eight facing pairs, 9 um channels, over the interface band
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_channel 9.0
set pair_gap 2.592
set sram_y [on_grid [expr {$lane_y + $lane_height + $::env(INTERFACE_BAND)}] $grid_y]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set band_width [expr {8 * $pair_width + 7 * $pair_gap}]
set sram_x0 [expr {floor(($die_x0 + $die_x1 - $band_width) / 2 / $grid_x) * $grid_x}]

source $::env(FLOW_SCRIPTS)/ulc_top/tracks.tcl
source $::env(FLOW_SCRIPTS)/ulc_top/macros.tcl
source $::env(FLOW_SCRIPTS)/ulc_top/pins.tcl

# Ring node at the west edge, beside lane 0, where the ring and scan ports
# enter. Only its ring_clk flops are held there: the core_clk copy of the
# configuration feeds the pool, the trackers and the MAC formatter, and is
# left to sit between the crossing and its users. The region keeps clear of
# the port buffers at the edge and of the lane's west pins, because other
# cells are kept out of it.
set ring_members {}
foreach cell [all_registers -clock [get_clocks ring_clk] -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [string match u_ring_node.* [$inst getName]]} {
    lappend ring_members $inst
  }
}
set ring_x0 [expr {$core_x0 + 4.0}]
set ring_x1 [expr {$lane_x0 - 8.0}]
set ring_y0 [expr {$lane_y + 0.4 * $lane_height}]
set ring_y1 [expr {$lane_y + 0.9 * $lane_height}]
set region [odb::dbRegion_create $block ring_node]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($ring_x0 * $dbu)}] [expr {round($ring_y0 * $dbu)}] \
  [expr {round($ring_x1 * $dbu)}] [expr {round($ring_y1 * $dbu)}]
set group [odb::dbGroup_create $region ring_node]
foreach inst $ring_members {
  $group addInst $inst
}
utl::info FLW 934 [format "ring node: %d ring_clk flops in x %.1f to %.1f um, y %.1f to %.1f um" \
  [llength $ring_members] $ring_x0 $ring_x1 $ring_y0 $ring_y1]

# Below M7 the channels between the lanes are the top's only way north and
# south through the lane row. Soft blockages keep global placement from
# filling them with logic, while the lane pin buffers and repair may still go
# there.
for {set index 0} {$index < 3} {incr index} {
  set x0 [expr {$lane_x0 + ($index + 1) * $lane_width + $index * $channel}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($lane_y * $dbu)}] \
    [expr {round(($x0 + $channel) * $dbu)}] [expr {round(($lane_y + $lane_height) * $dbu)}]]
  $blockage setSoft
}

# Boundary registers in the rows above their lane
# Lane and top meet register to register. The top's side of each lane port,
# the flop that takes a lane output and the flop that drives a lane input,
# stays in the lowest 8.64 um of the band over its lane, so the wire across
# the boundary stays short whatever the pool's paths pull on.
set boundary_height 8.64
proc boundary_flop {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "ulc_lane" || [$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  return $inst
}
dict for {index lane} $lanes {
  set flops {}
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(smp|sec|wreq|wrsp|meas)_} $name]} continue
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set flop [boundary_flop $other]
      if {$flop eq "" && [$other isInputSignal]} {
        # a valid bit passes the gate of its synchronous reset first
        foreach output [[$other getInst] getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [boundary_flop $load] ne ""} {
              set flop [boundary_flop $load]
            }
          }
        }
      } elseif {$flop eq ""} {
        # a weight leaves its flop through an inverter
        foreach input [[$other getInst] getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set driver [[$input getNet] getFirstOutput]
          if {$driver ne "NULL" && [boundary_flop $driver] ne ""} {
            set flop [boundary_flop $driver]
          }
        }
      }
      if {$flop ne "" && [$flop getGroup] eq "NULL"} {
        lappend flops $flop
      }
    }
  }
  set box [$lane getBBox]
  set region [odb::dbRegion_create $block lane${index}_boundary]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] \
    [expr {[$box yMax] + round($boundary_height * $dbu)}]
  set group [odb::dbGroup_create $region lane${index}_boundary]
  foreach flop [lsort -unique $flops] {
    $group addInst $flop
  }
  utl::info FLW 935 "lane $index: [llength [lsort -unique $flops]] boundary flops in the rows above it"
}
