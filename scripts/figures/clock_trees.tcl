# Insertion delay and skew of core_clk and each rx_clk across both levels

if {[catch {
  source [file join [file dirname [info script]] load.tcl]

  if {!$propagated} {
    error "the clock trees need propagated clocks"
  }

  set insertion_limit 600
  set skew_limits {core_clk 100 rx_clk* 80}

  # Sinks: edge-triggered registers of the clock, and for core_clk the SRAM
  # clock pins. Clock gates pass the edge on and are no sinks.
  set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
  set clocks [lsort [lmap clock [get_clocks {core_clk rx_clk*}] {get_name $clock}]]
  if {"core_clk" ni $clocks || [llength $clocks] < 2} {
    error "the constraints define [join $clocks {, }], not core_clk and the rx_clk clocks"
  }
  foreach clock $clocks {
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
      }
    }
    if {$clock eq "core_clk"} {
      foreach sram $srams {
        set pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
        if {$pin ni $sinks} {
          lappend sinks $pin
        }
      }
      puts "core_clk: [llength $sinks] sinks, [llength $srams] of them SRAM clock pins"
    } else {
      puts "$clock: [llength $sinks] sinks"
    }
    if {![llength $sinks]} {
      judge 0 clock/$clock "no register on $clock"
      continue
    }
    set port [get_ports $clock]

    foreach corner $corners {
      set source [lindex [arrival $port $clock $corner] 1]

      # Latest arrival at each sink, the same derate for all
      set latest -1e30
      set earliest 1e30
      set by_level {}
      foreach pin $sinks {
        set latency [expr {[lindex [arrival $pin $clock $corner] 1] - $source}]
        if {$latency > $latest} {
          set latest $latency
          set latest_pin [get_full_name $pin]
        }
        if {$latency < $earliest} {
          set earliest $latency
          set earliest_pin [get_full_name $pin]
        }
        set name [get_full_name $pin]
        set level [expr {[regexp {^(u_lane[0-9]+)/} $name -> lane] ? $lane : "top"}]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
          set level sram
        }
        dict lappend by_level $level $latency
      }
      dict for {level latencies} $by_level {
        puts [format "%s %s %s: %d sinks, %.1f to %.1f ps" $clock $corner $level [llength $latencies] \
          [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
      }

      set skew [expr {$latest - $earliest}]
      foreach {pattern limit} $skew_limits {
        if {[string match $pattern $clock]} {
          set skew_limit $limit
        }
      }
      figure insertion_ps/$corner/$clock $latest
      figure skew_ps/$corner/$clock $skew
      judge [expr {$latest <= $insertion_limit}] insertion/$corner/$clock \
        [format "%.1f ps at %s (at most %d)" $latest $latest_pin $insertion_limit]
      judge [expr {$skew <= $skew_limit}] skew/$corner/$clock \
        [format "%.1f ps, %s to %s (at most %d)" $skew $earliest_pin $latest_pin $skew_limit]
    }
  }
} message]} {
  puts "FAIL clock_trees $message"
  incr failures
}
finish
