# Design loading and per-session runs for the timing scripts

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL  missing input $path"
    exit 1
  }
  return $path
}

# Libraries, netlists, parasitics and constraints of one mode and corner.
# CHECK_SPEF_<CORNER> lists a file for the top and INSTANCE=FILE for each
# partition copy, or "placement" for wires estimated from a placed database.
# Returns the partition instances.
proc load_design {mode corner} {
  set corner_key [string toupper $corner]
  foreach lib [setting CHECK_LIBS_$corner_key] {
    read_liberty [need_file $lib]
  }

  # A level's database, or netlists to link
  if {[info exists ::env(CHECK_DB)]} {
    foreach lef [setting CHECK_LEFS] {
      read_lef [need_file $lef]
    }
    set database [need_file $::env(CHECK_DB)]
    if {[file extension $database] eq ".odb"} {
      read_db $database
    } else {
      read_def $database
    }
  } else {
    foreach netlist [setting CHECK_NETLISTS] {
      read_verilog [need_file $netlist]
    }
    link_design [setting CHECK_TOP]
  }

  # Cells without a timing view become empty boxes; only physical cells may
  set boxes [dict create]
  foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {![dict exists $boxes $ref]} {
      dict set boxes $ref [expr {[llength [get_lib_cells -quiet */$ref]] == 0}]
    }
  }
  set missing {}
  dict for {ref boxed} $boxes {
    if {$boxed && ![regexp {^(TAPCELL|FILLER|DECAP)} $ref] && [llength [get_cells -quiet -hierarchical -filter "ref_name == $ref && is_hierarchical == true" *]] == 0} {
      lappend missing $ref
    }
  }
  if {[llength $missing]} {
    puts "FAIL  cells with neither a timing view nor a netlist: [lrange $missing 0 4]"
    exit 1
  }

  set partitions {}
  set estimate 0
  foreach entry [setting CHECK_SPEF_$corner_key] {
    if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
      if {[llength [get_cells -quiet $instance]] == 0} {
        puts "FAIL  no instance $instance for $file"
        exit 1
      }
      read_spef -path $instance [need_file $file]
      lappend partitions $instance
    } elseif {$entry eq "placement"} {
      set estimate 1
    } else {
      read_spef [need_file $entry]
    }
  }

  # Every linked block copy needs parasitics of its own
  foreach block [get_cells -quiet -filter "is_hierarchical == true" *] {
    if {[get_full_name $block] ni $partitions} {
      puts "FAIL  no parasitics given for [get_full_name $block]"
      exit 1
    }
  }

  # Port budgets then count from the mean clock arrival at the registers,
  # as the constraints give them once the tree is built
  set ::clock_tree_built 1
  read_sdc [need_file [setting CHECK_SDC_[string toupper $mode]]]
  set_propagated_clock [all_clocks]

  # Clock nets are known once the clocks are, so wires are estimated last
  if {$estimate} {
    source [need_file [setting CHECK_RC]]
    estimate_parasitics -placement
  }

  # Partition exceptions in functional mode
  # The top bounds its rx clocks clock to clock, so in the flat design its
  # bound of one rx_clk period also reaches the crossings inside each copy.
  # We set the partition's own bound on them again, from rx_clk_<p> to the
  # copy's clk_sys and div2 registers. As in the partition, the Gray write
  # count, the restart level and the fail level cross through synchronizers,
  # and the slot 0 count crosses as data held steady under a synchronized
  # toggle. One clk_sys period keeps the bits of a Gray count within one
  # sample of each other and the crossing latency inside the ring margin,
  # and hold means nothing there.
  # The partition's bounds from or to its own ports (scan entry into rx_clk,
  # the last rx_clk flop of a chain to scan_out, the reset pins) are not set
  # here. In the flat design those paths run on through the top, whose own
  # bounds cover the whole path, and a port bound laid over the whole path
  # would charge the top's wires and port budget to the partition's share.
  if {$mode eq "func" && [llength $partitions]} {
    set core_registers [dict create]
    foreach pin [all_registers -clock [get_clocks {clk_sys div2}] -data_pins] {
      set owner [lindex [split [get_full_name $pin] /] 0]
      if {$owner in $partitions} {
        dict lappend core_registers $owner $pin
      }
    }
    foreach instance $partitions {
      if {[llength [get_pins -quiet $instance/rx_clk]] == 0} continue
      if {![regexp {([0-9]+)$} $instance -> port] || [llength [get_clocks -quiet rx_clk_$port]] == 0} {
        puts "FAIL  no clock rx_clk_<p> for the rx_clk pin of $instance"
        exit 1
      }
      if {![dict exists $core_registers $instance]} {
        puts "FAIL  no clk_sys or div2 registers in $instance"
        exit 1
      }

      # The rx clock mux offers clk_sys to the framer-side registers as well,
      # and all_registers ignores case analysis, so those registers are taken
      # out again.
      set framer [dict create]
      foreach pin [all_registers -clock [get_clocks rx_clk_$port] -data_pins] {
        dict set framer [get_full_name $pin] 1
      }
      set own {}
      foreach pin [dict get $core_registers $instance] {
        if {![dict exists $framer [get_full_name $pin]]} {
          lappend own $pin
        }
      }

      set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rx_clk_$port] -to $own
      set_false_path -hold -from [get_clocks rx_clk_$port] -to $own
      puts "partition bound: rx_clk_$port to [llength $own] clk_sys and div2 register pins of $instance"
    }
  }
  return $partitions
}

# Runs SCRIPT once for each mode and corner, each in a timer session of its
# own, because one session with several corners mixes the latencies of
# generated clocks. Each session writes OUT/NAME_MODE_CORNER.tsv.
proc run_sessions {script name} {
  set out [setting CHECK_OUT]
  file mkdir $out
  set results {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set result [file join $out ${name}_${mode}_$corner.tsv]
      file delete -force $result
      set log [file join $out ${name}_${mode}_$corner.log]
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_RESULT) $result
      puts "$name: $mode $corner"
      if {[catch {exec {*}[setting CHECK_TIMER] $script > $log 2>@1}]} {
        set handle [open $log]
        foreach line [split [read $handle] "\n"] {
          if {[string match "FAIL*" $line]} {
            puts "  $line"
          }
        }
        close $handle
        puts "  session failed, see $log"
      }
      lappend results $mode $corner $result
    }
  }
  unset ::env(CHECK_MODE) ::env(CHECK_CORNER) ::env(CHECK_RESULT)
  return $results
}

proc slack_text {value} {
  if {$value eq ""} {
    return "none"
  }
  format %.1f $value
}
