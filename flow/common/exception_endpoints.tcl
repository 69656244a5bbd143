# Timing endpoints by exception

namespace eval audit {
  variable script [file normalize [info script]]
  variable out [open $::env(EXCEPTION_REPORT) w]
  variable held {}
  variable cases {}
  variable disables {}

  proc emit {args} {
    variable out
    puts $out [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
  }

  proc name {object} {
    sta::get_full_name $object
  }

  proc each {iterator} {
    set found {}
    while {[$iterator has_next]} {
      lappend found [$iterator next]
    }
    $iterator finish
    return $found
  }

  # The SDC file and line of the command being read
  proc site {} {
    variable script
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] eq $script} {
        continue
      }
      return "[file normalize [dict get $frame file]]:[dict get $frame line]"
    }
    return "?"
  }

  proc hold {command arguments} {
    variable held
    lappend held [list $command [site] $arguments]
  }

  proc case {arguments} {
    variable cases
    lappend cases [list [site] $arguments]
    ::audit_set_case_analysis {*}$arguments
  }

  proc disable {arguments} {
    variable disables
    lappend disables [list [site] $arguments]
    ::audit_set_disable_timing {*}$arguments
  }

  # An SDC command's arguments with each object by its name
  proc spelled {arguments} {
    lmap word $arguments {
      if {[string match _*_p_* [lindex $word 0]]} {
        join [lmap object $word { name $object }]
      } else {
        set word
      }
    }
  }

  proc constant {pin} {
    expr {[sta::pin_sim_logic_value $pin] in {0 1}}
  }

  proc constant_edges {} {
    set found {}
    foreach edge [sta::disabled_edges_sorted] {
      if {[$edge is_disabled_constant]} {
        dict set found $edge 1
      }
    }
    return $found
  }
}

# Read the slow corner and the final layout
# One corner is enough, since which endpoints a constraint reaches does not depend on delays.
foreach lib $::env(EXCEPTION_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# Record the path exceptions and hold them back while the constraints are read
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  rename ::$command ::audit_$command
  proc ::$command {args} "audit::hold $command \$args"
}

# Record the case analysis and the disabled arcs, and apply them at once
rename ::set_case_analysis ::audit_set_case_analysis
proc ::set_case_analysis {args} {
  audit::case $args
}
rename ::set_disable_timing ::audit_set_disable_timing
proc ::set_disable_timing {args} {
  audit::disable $args
}

# Read the mode's constraints as sign-off does, from the project's root with the clock tree built
set ::clock_tree_built 1
puts "exceptions: reading $::env(MODE_SDC)"
source $::env(MODE_SDC)
puts "exceptions: constraints read"
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(EXCEPTION_SPEF)

namespace eval audit {
  emit mode $::env(MODE) [file normalize $::env(MODE_SDC)]

  # Registers, their clock and data pins
  variable registers {}
  variable clock_pins {}
  variable data_pins {}
  foreach cell [all_registers -cells] {
    dict set registers $cell 1
  }
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins $pin 1
  }
  foreach pin [all_registers -data_pins] {
    dict set data_pins $pin 1
  }

  # Endpoints: every pin with a setup, hold, recovery or removal check, the output ports, and the
  # dead ends where the timer ends a path with no check
  variable checked {}
  variable kinds {}
  foreach instance [sta::network_leaf_instances] {
    foreach pin [each [$instance pin_iterator]] {
      if {[sta::pin_direction $pin] ni {input bidirect}} {
        continue
      }
      foreach edge [each [[lindex [$pin vertices] 0] in_edge_iterator]] {
        set role [$edge role]
        if {$role in {setup hold recovery removal}} {
          dict lappend checked $pin [$edge from_pin]
          if {$role in {recovery removal}} {
            dict set kinds $pin reset
          }
        }
      }
    }
  }
  variable ports {}
  foreach pin [each [[sta::top_instance] pin_iterator]] {
    if {[sta::pin_direction $pin] in {output tristate bidirect}} {
      dict set ports $pin 1
    }
  }
  variable ends $checked
  proc dead_ends {} {
    variable ends
    foreach pin [sta::endpoints] {
      if {![dict exists $ends $pin]} {
        dict set ends $pin {}
      }
    }
  }
  dict for {pin _} $ports {
    dict set ends $pin {}
  }
  dead_ends

  # Attribute each constant: undo the case analysis, note what the tie cells hold, then set each value again
  foreach entry $cases {
    lassign $entry where arguments
    unset_case_analysis {*}[lrange $arguments 1 end]
  }
  variable source {}
  variable cut {}
  dict for {pin _} $ends {
    if {[constant $pin]} {
      dict set source $pin tie
    }
  }
  variable before [constant_edges]
  set number 0
  foreach entry $cases {
    lassign $entry where arguments
    ::audit_set_case_analysis {*}$arguments
    set label "case$number"
    emit case $label $where {*}[spelled $arguments]
    dict for {pin _} $ends {
      if {![dict exists $source $pin] && [constant $pin]} {
        dict set source $pin $label
      }
    }
    set after [constant_edges]
    dict for {edge _} $after {
      if {![dict exists $before $edge]} {
        dict lappend cut $label $edge
      }
    }
    set before $after
    incr number
  }

  # Arcs that each case value cuts, and whether any runs from a register to a register
  variable starts {}
  variable finishes {}
  proc from_register {pin} {
    variable starts
    variable clock_pins
    if {![dict exists $starts $pin]} {
      set found 0
      foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
        if {[dict exists $clock_pins $start]} {
          set found 1
          break
        }
      }
      dict set starts $pin $found
    }
    dict get $starts $pin
  }
  proc to_register {pin} {
    variable finishes
    variable data_pins
    if {![dict exists $finishes $pin]} {
      set found [dict exists $data_pins $pin]
      if {!$found} {
        foreach finish [get_fanout -from $pin -flat -endpoints_only -trace_arcs all] {
          if {[dict exists $data_pins $finish]} {
            set found 1
            break
          }
        }
      }
      dict set finishes $pin $found
    }
    dict get $finishes $pin
  }
  # A cell's arc that holds only under other values leaves its pins joined by the arc that the constants select
  variable off [constant_edges]
  proc joined {edge} {
    variable off
    foreach other [each [[$edge from] out_edge_iterator]] {
      if {$other ne $edge && [$other to] eq [$edge to] && ![dict exists $off $other]} {
        return 1
      }
    }
    return 0
  }
  dict for {label edges} $cut {
    set groups {}
    set conditional 0
    foreach edge $edges {
      if {[joined $edge]} {
        incr conditional
        continue
      }
      set from [$edge from_pin]
      set to [$edge to_pin]
      set cell [[$to instance] liberty_cell]
      set cell [expr {$cell eq "NULL" ? "-" : [$cell name]}]
      set role [$edge role]
      set key [list $role $cell [lindex [split [name $from] /] end] [lindex [split [name $to] /] end]]
      regsub -all {\[[0-9]+\]} $key {[*]} key
      # A check that a constant data pin switches off cuts the paths into that pin. An arc from a pin that
      # still switches is blocked by a constant on another input of its cell.
      if {$role in {setup hold recovery removal}} {
        set through [expr {[from_register $to] && [dict exists $data_pins $to]}]
        set blocked 0
      } else {
        set through [expr {[from_register $from] && [to_register $to]}]
        set blocked [expr {![constant $from]}]
      }
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0 0 [name $to]]
      }
      lassign [dict get $groups $key] count registered switching example
      incr count
      incr switching $blocked
      if {$blocked && !$registered} {
        set example "[name $from] -> [name $to]"
      }
      if {$through} {
        incr registered
        set example "[name $from] -> [name $to]"
      }
      dict set groups $key [list $count $registered $switching $example]
    }
    dict for {key figures} $groups {
      emit cut $label {*}$key {*}$figures
    }
    emit conditional $label $conditional
  }

  # Disabled arcs
  set number 0
  foreach entry $disables {
    lassign $entry where arguments
    emit disable "disable$number" $where {*}[spelled $arguments]
    incr number
  }

  # Split an exception's arguments into the options that select paths, each with its objects
  proc options {arguments} {
    set found {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      set word [lindex $arguments $at]
      if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge way]} {
        dict lappend found $way [list $word [lindex $arguments [incr at]]]
      } elseif {$word in {-comment -group -name}} {
        dict lappend found [string range $word 1 end] [lindex $arguments [incr at]]
      }
    }
    return $found
  }

  # The registers among an exception's -from or -to objects: clock pins to start, data pins to end
  proc registers_of {options side} {
    variable registers
    variable clock_pins
    variable data_pins
    set wanted [expr {$side eq "from" ? $clock_pins : $data_pins}]
    set found {}
    foreach object [concat {*}[lmap option $options { lindex $option 1 }]] {
      if {![string match _*_p_* $object]} {
        set object [concat [get_pins -quiet $object] [get_cells -quiet $object] [get_clocks -quiet $object]]
      }
      foreach one $object {
        if {[string match *_p_Clock $one]} {
          set pins [all_registers -clock [list $one] [expr {$side eq "from" ? "-clock_pins" : "-data_pins"}]]
        } elseif {[string match *_p_Instance $one]} {
          set pins [each [$one pin_iterator]]
        } elseif {[string match *_p_Pin $one]} {
          set pins [list $one]
          if {$side eq "from" && ![dict exists $wanted $one] && [dict exists $registers [$one instance]]} {
            set pins [each [[$one instance] pin_iterator]]
          }
        } else {
          set pins {}
        }
        foreach pin $pins {
          if {[dict exists $wanted $pin]} {
            dict set found $pin 1
          }
        }
      }
    }
    dict keys $found
  }

  # Path exceptions between registers, found before any exception is applied
  set number 0
  foreach entry $held {
    lassign $entry command where arguments
    set label "exception$number"
    set chosen [options $arguments]
    emit exception $label $command $where {*}[spelled $arguments]
    incr number
    if {$command eq "set_clock_groups"} {
      set groups [expr {[dict exists $chosen group] ? [dict get $chosen group] : {}}]
      set pairs {}
      foreach one $groups {
        foreach other $groups {
          if {$one ne $other} {
            lappend pairs [list [list [list -from $one]] [list [list -to $other]]]
          }
        }
      }
    } else {
      set pairs [list [list [expr {[dict exists $chosen from] ? [dict get $chosen from] : {}}] \
        [expr {[dict exists $chosen to] ? [dict get $chosen to] : {}}]]]
    }
    set throughs {}
    if {[dict exists $chosen through]} {
      foreach option [dict get $chosen through] {
        lappend throughs {*}$option
      }
    }
    set found 0
    set origins 0
    set targets 0
    foreach pair $pairs {
      lassign $pair from to
      set starts [expr {[llength $from] ? [registers_of $from from] : [dict keys $clock_pins]}]
      set finishes [expr {[llength $to] ? [registers_of $to to] : [dict keys $data_pins]}]
      incr origins [llength $starts]
      incr targets [llength $finishes]
      if {![llength $starts] || ![llength $finishes]} {
        continue
      }
      foreach path [find_timing_paths -from $starts -to $finishes {*}$throughs -path_delay min_max -unconstrained \
          -group_path_count 5 -endpoint_path_count 1] {
        emit register_path $label [name [get_property $path startpoint]] [name [$path pin]]
        incr found
      }
    }
    emit register_paths $label $found $origins $targets
  }

  # Apply the delay limits, which cut no path, then count the endpoints that each exception reaches
  proc replay {commands} {
    variable held
    foreach entry $held {
      lassign $entry command where arguments
      if {$command in $commands} {
        ::audit_$command {*}$arguments
      }
    }
  }
  replay {set_max_delay set_min_delay}
  variable covered {}
  set number 0
  foreach entry $held {
    lassign $entry command where arguments
    set label "exception$number"
    incr number
    set chosen [options $arguments]
    set filters {}
    if {$command eq "set_clock_groups"} {
      foreach one [dict get $chosen group] {
        foreach other [dict get $chosen group] {
          if {$one ne $other} {
            lappend filters [list -from $one -to $other]
          }
        }
      }
    } else {
      set filter {}
      foreach way {from to through} {
        if {[dict exists $chosen $way]} {
          foreach option [dict get $chosen $way] {
            lappend filter {*}$option
          }
        }
      }
      lappend filters $filter
    }
    set pins {}
    foreach filter $filters {
      foreach path [find_timing_paths -path_delay min_max -group_path_count 10000000 {*}$filter] {
        dict set pins [$path pin] 1
      }
    }
    emit covers $label [dict size $pins]
    foreach pin [dict keys $pins] {
      dict lappend covered $pin $label
    }
  }
  replay {set_false_path set_multicycle_path set_clock_groups}
  dead_ends

  # The worst path of each endpoint as the constraints stand
  variable late {}
  variable early {}
  foreach {side store} {max late min early} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000] {
      if {[$path is_path_delay]} {
        set how delay
      } elseif {[$path is_gated_clock]} {
        set how gating
      } elseif {[$path is_output_delay]} {
        set how output
      } elseif {[$path is_check] || [$path is_latch_check]} {
        set how [$path check_role]
      } else {
        set how other
      }
      dict set $store [$path pin] $how
    }
  }
  emit timed [dict size $late] [dict size $early]

  # One path between two flops with plain data pins, for damaged constraints to name
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 2000] {
    set origin [[get_property $path startpoint] instance]
    set finish [$path pin]
    if {[$path is_path_delay] || ![dict exists $registers $origin] || ![dict exists $data_pins $finish]} {
      continue
    }
    if {[get_property $origin is_memory] || [get_property [$finish instance] is_memory]} {
      continue
    }
    if {[[[sta::sta_to_db_inst $origin] getMaster] isBlock] || [[[sta::sta_to_db_inst [$finish instance]] getMaster] isBlock]} {
      continue
    }
    if {[dict exists $kinds $finish] || ($worst ne "" && [$path slack] >= [lindex $worst 0])} {
      continue
    }
    foreach start [each [$origin pin_iterator]] {
      if {[dict exists $clock_pins $start]} {
        set worst [list [$path slack] [name $start] [name $finish]]
      }
    }
  }
  if {$worst ne ""} {
    emit register_sample {*}[lrange $worst 1 2]
  }

  # Each endpoint: what kind of pin, its constant, its clock, its worst paths and the exceptions that reach it
  dict for {pin clocks} $ends {
    set instance [$pin instance]
    set cell "-"
    if {[$pin is_top_level_port]} {
      set kind port
    } else {
      set view [$instance liberty_cell]
      set cell [expr {$view eq "NULL" ? "-" : [$view name]}]
      if {$view ne "NULL" && [get_property $instance is_memory]} {
        set kind sram
      } elseif {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        set kind block
      } elseif {[dict exists $kinds $pin]} {
        set kind reset
      } elseif {[dict exists $registers $instance]} {
        set kind register
      } elseif {[llength $clocks]} {
        set kind gate
      } else {
        set kind other
      }
    }
    set held_clock [expr {[llength $clocks] > 0}]
    set clocked 0
    foreach clock_pin $clocks {
      if {![constant $clock_pin]} {
        set held_clock 0
        if {[llength [get_property $clock_pin clocks]]} {
          set clocked 1
        }
      }
    }
    set clock_state [expr {![llength $clocks] ? "none" : $held_clock ? "held" : $clocked ? "clock" : "unclocked"}]
    set value [expr {[dict exists $source $pin] ? [dict get $source $pin] : [constant $pin] ? "tie" : "-"}]
    emit endpoint [name $pin] $kind $cell $value $clock_state \
      [expr {[dict exists $late $pin] ? [dict get $late $pin] : "-"}] \
      [expr {[dict exists $early $pin] ? [dict get $early $pin] : "-"}] \
      [expr {[dict exists $covered $pin] ? [join [dict get $covered $pin] ,] : "-"}]
  }
  emit end
  close $out
}
puts "exceptions: $::env(MODE) written to $::env(EXCEPTION_REPORT)"
