# Clock insertion delay and skew per domain, by level and across the hierarchy (ps)

source [file join [file dirname [info script]] timing_common.tcl]

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set partitions [load_design $mode $corner]

# A level database names its level; in a linked hierarchy the partition
# copies are the instances that carry their own parasitics.
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "top"}]
if {$level ni {top partition}} {
  puts "FAIL  CHECK_LEVEL is $level, not top or partition"
  exit 1
}

# Limits
set skew_level 80.0
set skew_hierarchy 100.0
proc latency_limit {clock level} {
  switch -glob -- $clock {
    clk_sys { return [expr {$level eq "top" ? 350.0 : 600.0}] }
    div2 { return 420.0 }
    div4 { return 715.0 }
    rx_clk* { return 350.0 }
  }
  return ""
}

# The tree is measured without the OCV derates, which the timing checks carry
unset_timing_derate

# Sinks: the kit's registers. Macro clock pins are clocked apart on
# purpose (the TSI macros are clocked ahead of their div2 registers) and
# are left out.
set sink_cells {*_ASAP7_75t_*}

# A register's clocks are those that reach its pin, so a div2 register is
# not counted under clk_sys as well.

# The clock gates are the sources of div2 and div4, not registers, and
# those beside the partitions are clocked ahead of every register on
# purpose. Their enables stay timed in sign-off.
set gate_cells {ICG*}
set latencies [dict create]
foreach pin [all_registers -clock_pins] {
  if {![string match $sink_cells [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[string match $gate_cells [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set name [get_full_name $pin]
  set where [expr {$level eq "partition" ? "partition" : "top"}]
  foreach instance $partitions {
    if {[string first "$instance/" $name] == 0} {
      set where $instance
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL  no clock arrival at $name"
    exit 1
  }
  foreach clock [get_property $pin clocks] {
    dict lappend latencies [get_name $clock] $where $arrival
  }
}

set failures 0
set rows {}
foreach clock {clk_sys div2 div4} {
  if {![dict exists $latencies $clock]} {
    puts "FAIL  $clock reaches no register"
    incr failures
  }
}
foreach clock [lsort [dict keys $latencies]] {
  set by_level [dict create]
  foreach {where arrival} [dict get $latencies $clock] {
    dict lappend by_level $where $arrival
  }

  # Each level, then the whole hierarchy
  set everything {}
  dict for {where values} $by_level {
    set everything [concat $everything $values]
    set limit [latency_limit $clock [expr {$where eq "top" ? "top" : "partition"}]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    set ok [expr {($limit eq "" || $high <= $limit) && $skew <= $skew_level}]
    incr failures [expr {!$ok}]
    lappend rows [list $clock $where [llength $values] $low $high $limit $skew $skew_level $ok]
  }
  if {[dict size $by_level] > 1} {
    set low [tcl::mathfunc::min {*}$everything]
    set high [tcl::mathfunc::max {*}$everything]
    set skew [expr {$high - $low}]
    set ok [expr {$skew <= $skew_hierarchy}]
    incr failures [expr {!$ok}]
    lappend rows [list $clock hierarchy [llength $everything] $low $high "" $skew $skew_hierarchy $ok]
  }
}

# The three clock pins of each partition, as the top delivers them: the
# partition's inter-clock hold margin counts on their arrivals lying within
# 10 ps of each other (the plan's clock trees). A partition pin carries no
# timing of its own in the linked hierarchy, so each pin reads the earliest
# arrival at the cells that it drives inside the partition; the short wire
# from the pin to those cells is counted with the top's delivery.
set pin_spread_limit 10.0
set pin_rows {}
foreach instance $partitions {
  set arrivals {}
  foreach {clock pin_name} {clk_sys clk_sys div2 clk_div2 div4 clk_div4} {
    set pin [get_pins -quiet $instance/$pin_name]
    if {![llength $pin]} {
      puts "FAIL  no pin $instance/$pin_name"
      exit 1
    }
    set loads {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/$pin_name] -filter "direction == input"] {
      if {[string first "$instance/" [get_full_name $load]] == 0 && [get_full_name $load] ne "$instance/$pin_name"} {
        lappend loads $load
      }
    }
    if {![llength $loads]} {
      puts "FAIL  no cell behind $instance/$pin_name"
      exit 1
    }
    set arrival ""
    foreach load $loads {
      set value [get_property $load arrival_max_rise]
      if {![string is double -strict $value]} {
        puts "FAIL  no clock arrival at [get_full_name $load]"
        exit 1
      }
      if {$arrival eq "" || $value < $arrival} {
        set arrival $value
      }
    }
    lappend arrivals $clock $arrival
  }
  set values [dict values $arrivals]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set ok [expr {$spread <= $pin_spread_limit}]
  incr failures [expr {!$ok}]
  lappend pin_rows [list $instance {*}[dict values $arrivals] $spread $ok]
}

set format "%-9s %-10s %7s %9s %9s %7s %7s %7s  %s"
puts "clock tree, $mode mode, $corner corner, latency from each clock's pin"
puts [format $format clock level sinks min_ps max_ps limit skew_ps limit ""]
foreach row $rows {
  lassign $row clock where count low high limit skew skew_limit ok
  puts [format $format $clock $where $count [format %.1f $low] [format %.1f $high] \
    [expr {$limit eq "" ? "-" : [format %.0f $limit]}] [format %.1f $skew] [format %.0f $skew_limit] [expr {$ok ? "" : "FAIL"}]]
}
if {[llength $pin_rows]} {
  set pin_format "%-9s %-10s %9s %9s %9s %9s %7s  %s"
  puts [format $pin_format clock_pins partition clk_sys div2 div4 spread_ps limit ""]
  foreach row $pin_rows {
    lassign $row instance sys div2 div4 spread ok
    puts [format $pin_format clock_pins $instance [format %.1f $sys] [format %.1f $div2] [format %.1f $div4] \
      [format %.1f $spread] [format %.0f $pin_spread_limit] [expr {$ok ? "" : "FAIL"}]]
  }
}
if {$level eq "partition"} {
  puts "note: a partition alone is timed from its own clock pins; the top's delivery adds to these"
}

if {$failures} {
  puts "FAIL  clock tree: $failures results over their limits or missing"
  exit 1
}
puts "PASS  clock tree: insertion delay and skew within their limits"
exit 0
