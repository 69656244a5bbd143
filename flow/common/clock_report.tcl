# Clock tree latency and skew

# Write the clock arrival at every register and SRAM clock pin, and sum it up at each corner
# A pin's arrival is the midpoint of its early and late arrival, derates included. Clock gates
# are no sinks and stay out.
proc report_clock_tree {clock corners file} {
  set report [open $file w]
  foreach corner $corners {
    set registers {}
    set memories {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        continue
      }
      set arrival [expr {($early + $late) / 2}]
      if {[get_property $cell is_memory]} {
        lappend memories [list [get_full_name $cell] $arrival]
      } else {
        lappend registers $arrival
      }
    }
    if {[llength $registers] == 0} {
      close $report
      error "clock tree: no register of $clock is clocked at corner $corner"
    }
    set registers [lsort -real $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set line [format "%s registers %d insertion_min_ns %.3f insertion_mean_ns %.3f insertion_max_ns %.3f skew_ns %.3f" \
      $corner [llength $registers] [lindex $registers 0] $mean [lindex $registers end] \
      [expr {[lindex $registers end] - [lindex $registers 0]}]]
    puts $report $line
    puts "clock tree: $line"
    foreach memory $memories {
      lassign $memory name arrival
      puts $report [format "%s sram %s arrival_ns %.3f" $corner $name $arrival]
    }
  }
  close $report
}
