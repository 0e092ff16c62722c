# ulc_top before the clock tree: SRAM clock pins off their nets
# The tree builder puts SRAMs on the macro tree with the lanes, which clocks
# them well ahead of the flops around them, and hold repair then needs many
# buffers. Each SRAM goes back on a leaf of the register tree afterwards.

# The net at the head of a clock branch: up through buffers, inverters and
# the functional input of the clock muxes (and the tree's copies of them), to
# a port or a clock gate. Leaves with the same head carry the same clock.
proc tree_head {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match AO22* $master]} {
      set input [$inst findITerm A1]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return [$net getName]
}

set ::sram_clock_heads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  dict set ::sram_clock_heads [$inst getName] [tree_head [$pin getNet]]
  $pin disconnect
}
utl::info FLW 960 "[dict size $::sram_clock_heads] SRAM clock pins held off the tree"
