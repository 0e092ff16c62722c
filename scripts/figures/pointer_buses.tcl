# Delay and bit-to-bit arrival spread of every elastic buffer pointer bus

if {[catch {
  source [file join [file dirname [info script]] load.tcl]

  set delay_limit 700
  set spread_limit 150
  set buses {
    write {^u_front\.u_elastic_buffer\.write_gray\[(\d+)\]} {^u_front\.u_elastic_buffer\.u_write_pointer_sync\.stage1\[(\d+)\]}
    read {^u_front\.u_elastic_buffer\.read_gray\[(\d+)\]} {^u_front\.u_elastic_buffer\.u_read_pointer_sync\.stage1\[(\d+)\]}
  }

  foreach lane $lanes {
    set cells [get_cells $lane/*]
    foreach {bus source sync} $buses {
      # Bit i runs from the pointer flop to the first stage of its synchronizer
      set launch {}
      set capture {}
      foreach cell $cells {
        set name [get_name $cell]
        if {[regexp $source $name -> bit]} {
          dict set launch $bit [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        } elseif {[regexp $sync $name -> bit]} {
          dict set capture $bit [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        }
      }
      set bits [lsort -integer [dict keys $launch]]
      if {[llength $bits] < 2 || $bits ne [lsort -integer [dict keys $capture]]} {
        judge 0 pointer/$lane/$bus "bits [dict keys $launch] launched and [dict keys $capture] captured"
        continue
      }

      foreach corner $corners {
        set clock [clocks_at [dict get $launch [lindex $bits 0]] $corner]
        if {[llength $clock] != 1} {
          error "$lane $bus pointer launched by clocks {$clock}"
        }
        set delay -1e30
        set first 1e30
        set last -1e30
        foreach bit $bits {
          # An ideal clock reaches the launching flop at its edge, although the
          # timer reports the unbuffered net's delay at that pin.
          set start 0.0
          if {$propagated} {
            set start [lindex [arrival [dict get $launch $bit] $clock $corner] 1]
          }
          lassign [arrival [dict get $capture $bit] $clock $corner] early late
          if {$late - $start > $delay} {
            set delay [expr {$late - $start}]
            set slowest $bit
          }
          set first [expr {min($first, $early)}]
          set last [expr {max($last, $late)}]
        }
        set spread [expr {$last - $first}]
        figure pointer_delay_ps/$corner/$lane/$bus $delay
        figure pointer_spread_ps/$corner/$lane/$bus $spread
        judge [expr {$delay <= $delay_limit}] pointer_delay/$corner/$lane/$bus \
          [format "%.1f ps on bit %d from %s (at most %d)" $delay $slowest $clock $delay_limit]
        judge [expr {$spread <= $spread_limit}] pointer_spread/$corner/$lane/$bus \
          [format "%.1f ps over %d bits (at most %d)" $spread [llength $bits] $spread_limit]
      }
    }
  }
} message]} {
  puts "FAIL pointer_buses $message"
  incr failures
}
finish
