# Setup and hold WNS per clock on the flat view, in one mode at every corner

set budgets_follow_tree 1
if {[catch {
  source [file join [file dirname [info script]] load.tcl]

  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner $corners {
      foreach {check side} {setup max hold min} {
        set worst ""
        foreach path_end [find_timing_paths -to [get_clocks $clock] -path_delay $side -scenes $corner \
                            -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $path_end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path_end endpoint]]
          }
        }
        set name $check/$mode/$corner/$clock
        if {$worst eq ""} {
          judge 0 $name "no timed path ends on $clock"
          continue
        }
        figure ${check}_wns_ps/$mode/$corner/$clock $worst
        judge [expr {$worst >= 0}] $name [format "%.1f ps at %s" $worst $endpoint]
      }
    }
  }
} message]} {
  puts "FAIL flat_timing $message"
  incr failures
}
finish
