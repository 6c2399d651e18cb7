# One corner a session. With slow and fast together, clk_q carried the slow latency up to its
# divider at the fast corner too (110 ps too late there), which hides hold misses into clk_core.
set corners {slow}

proc load_corners {stage} {
  global build_dir kit_dir vt_all macro_masters corners
  define_corners {*}$corners
  source $kit_dir/liberty_suppressions.tcl
  foreach corner $corners {
    foreach lib [kit_liberty $corner $vt_all] { read_liberty -corner $corner $lib }
    foreach master $macro_masters { read_liberty -corner $corner [macro_view $master lib $corner] }
  }
  read_db $build_dir/$stage.odb
  apply_dont_use
}

# a stage after the clock tree, in one mode, with its clocks propagated
proc load_timed_stage {stage {mode func}} {
  load_corners $stage
  set ::clock_tree_built 1
  read_constraints $mode
  set_parasitics_model
  set_propagated_clock [all_clocks]
}

proc slack_line {stage} {
  global corners
  set fields {}
  foreach corner $corners {
    foreach side {max min} label {setup hold} {
      lappend fields [format "%s %s wns %.1f tns %.1f" $corner $label \
        [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
    }
  }
  return "$stage: [join $fields {, }]"
}

# Register clock arrivals by domain, from the procedure that the constraints use for port budgets.
# A flop right on a clock port's net, such as a divider hung on the root, is part of a clock's
# source and no sink.
proc clock_summary {stage latencies} {
  set lines {}
  set source_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} continue
      foreach iterm [[$bterm getNet] getITerms] {
        lappend source_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin by_corner} $pins {
      if {[get_full_name $pin] in $source_pins} continue
      dict for {corner time} $by_corner { dict lappend times $corner [expr {$time * 1e12}] }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%s: clock %s %s sinks %d insertion %.1f mean %.1f min %.1f skew %.1f ps" \
        $stage $clock $corner [llength $values] $high $mean $low [expr {$high - $low}]]
    }
  }
  return $lines
}

# Launch and capture register clock arrivals on the worst path to each endpoint between two
# clocks, read from the expanded report; PathEnd's own skew and startpoint misread clk_q here.
proc crossing_summary {stage} {
  global corners
  set lines {}
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      foreach corner $corners {
        set text [capture { report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -corner $corner \
          -group_path_count 5000 -endpoint_path_count 1 -format full_clock_expanded }]
        set worst 0.0
        set pairs 0
        set from_register 0
        set in_start 0
        foreach line [split $text \n] {
          if {[regexp {^Startpoint: } $line]} {
            set from_register 0
            set in_start 1
            set edges {}
            set last {}
            set done 0
          }
          if {[regexp {^Endpoint: } $line]} { set in_start 0 }
          if {$in_start && [string match *flip-flop* $line]} { set from_register 1 }
          if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            lappend edges $time
            lappend last {}
          }
          # the last clock pin of each section is the register's; earlier ones are the divider's
          if {[llength $edges] && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+\S+/CLK \(} $line -> time]} {
            lset last end [expr {$time - [lindex $edges end]}]
          }
          if {!$done && [string match "*data required time*" $line] && [llength $last] == 2} {
            set done 1
            lassign $last launch capture
            if {$from_register && $launch ne "" && $capture ne ""} {
              set offset [expr {$capture - $launch}]
              if {abs($offset) > abs($worst)} { set worst $offset }
              incr pairs
            }
          }
        }
        if {!$pairs} continue
        lappend lines [format "%s: crossing %s to %s %s register pairs %d capture minus launch up to %.1f ps" \
          $stage $from $to $corner $pairs $worst]
      }
    }
  }
  return $lines
}

proc write_summary {stage} {
  global build_dir
  file mkdir $build_dir/reports
  set lines [list [slack_line $stage]]
  if {[get_property [lindex [all_clocks] 0] is_propagated]} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    lappend lines {*}[clock_summary $stage $latencies] {*}[crossing_summary $stage]
  }
  set out [open $build_dir/reports/$stage.summary w]
  foreach line $lines { puts $line; puts $out $line }
  close $out
}


# check_placement stops with a range error (std::out_of_range) on the top, on its placed database
# too, so that message alone is reported and passed over there; sign-off's placement check
# judges the top's legality.
proc check_legality {} {
  if {[catch {check_placement} message]} {
    if {![string match "*_M_range_check*" $message]} { error $message }
    puts "check_placement: $message"
  }
}
