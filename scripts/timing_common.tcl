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

  # Partition exceptions in the flat design
  # The top's constraints see each partition as a timing view, so the
  # partition's own bounds on its rx_clk crossings are added here, as its
  # constraints set them: one clk_sys period, no hold check.
  if {[llength $partitions] && [llength [get_clocks -quiet rx_clk*]]} {
    set rx_clocks [get_clocks rx_clk*]
    set_max_delay 888.9 -ignore_clock_latency -from $rx_clocks -to [get_clocks {clk_sys div2}]
    set_false_path -hold -from $rx_clocks -to [get_clocks {clk_sys div2}]
    set scan_inputs [get_ports -quiet scan_in*]
    if {[llength $scan_inputs]} {
      set_max_delay 888.9 -ignore_clock_latency -from $scan_inputs -to $rx_clocks
      set_false_path -hold -from $scan_inputs -to $rx_clocks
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
