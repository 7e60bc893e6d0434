# Hold buffers of one level by clock pair, endpoint, startpoint and TSI (ps)

source [file join [file dirname [info script]] timing_common.tcl]

# Cells that repair and the scan links add for hold
set hold_patterns {{^hold[0-9]+$} {^scan_delay_[0-9]+$}}
set corner fast

proc is_hold_cell {name} {
  foreach pattern $::hold_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Group of a port or partition pin by its name
proc name_group {name} {
  regsub {\[[0-9]+\]$} $name "" base
  if {[regexp {^(scan_in|scan_out)} $base group]} {
    return $group
  }
  if {[regexp {^(s_axi|rx|tx|ctl|egr|cfg|ing)_} $base -> prefix]} {
    return "${prefix}_*"
  }
  return $base
}

# Hierarchy of a flat instance name, three levels at most, indices folded
proc module_of {name} {
  set parts [split $name .]
  set module [join [lrange $parts 0 [expr {min([llength $parts] - 2, 2)}]] .]
  if {$module eq ""} {
    return "top"
  }
  regsub -all {\[[0-9]+\]} $module {[*]} module
  return $module
}

# TSI of a flat instance name
proc tsi_of {name} {
  if {[regexp {u_switch\.(g_(ingress|egress)\[[0-9]+\])} $name -> tsi]} {
    return $tsi
  }
  return ""
}

proc instance_name {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

proc pin_group {pin_name} {
  if {[string first / $pin_name] < 0} {
    return "port [name_group $pin_name]"
  }
  set instance [instance_name $pin_name]
  set pin [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
  switch -- [dict get $::kinds $instance] {
    partition { return "partition [name_group $pin]" }
    tsi { return "TSI macro [name_group $pin]" }
    map { return "map macro [name_group $pin]" }
    ring { return "ring macro [name_group $pin]" }
    register { return "register [module_of $instance][expr {$pin eq "SI" ? " SI" : ""}]" }
  }
  return "cell [module_of $instance]"
}

proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# One session
# Started in tclsh, the script runs itself in a timer session for each mode
# at the fast corner, and then reads their results into the tables.
if {[info exists ::env(CHECK_MODE)]} {
  load_design $::env(CHECK_MODE) $corner

  # Kinds of the instances that a walk may start or end at
  set block_kinds {orewa_port partition fakeram7_256x256 tsi fakeram7_128x64 map fakeregfile_128x64 ring}
  set kinds [dict create]
  foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    set kind [expr {[dict exists $block_kinds $reference] ? [dict get $block_kinds $reference] : "cell"}]
    dict set kinds [get_full_name $cell] $kind
  }
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[dict get $kinds $name] eq "cell"} {
      dict set kinds $name register
    }
  }

  set clock_sources [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_sources [get_full_name $source] 1
    }
  }

  set hold_cells [lsort [lmap cell [get_cells *] {
    set name [get_full_name $cell]
    if {![is_hold_cell $name]} continue
    set name
  }]]

  set result [open $::env(CHECK_RESULT).part w]
  foreach name $hold_cells {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]

    # Endpoints, forward to the first timing check or port
    set endpoints [lsort -unique [lmap pin [get_fanout -from $output -endpoints_only] { get_full_name $pin }]]

    # Startpoints, back to register, macro and partition outputs and to ports
    set startpoints {}
    foreach pin [get_fanin -to $input] {
      set pin_name [get_full_name $pin]
      if {[string first / $pin_name] < 0} {
        if {[get_property $pin direction] eq "input" && ![dict exists $clock_sources $pin_name]} {
          lappend startpoints $pin_name
        }
        continue
      }
      if {[get_property $pin direction] ne "output"} continue
      if {[dict get $kinds [instance_name $pin_name]] ne "cell"} {
        lappend startpoints $pin_name
      }
    }
    set startpoints [lsort -unique $startpoints]

    set end_groups [lsort -unique [lmap pin $endpoints { pin_group $pin }]]
    set start_groups [lsort -unique [lmap pin $startpoints { pin_group $pin }]]
    set end_tsi [lsort -unique [lmap pin $endpoints { set tsi [tsi_of $pin]; if {$tsi eq ""} continue; set tsi }]]
    set start_tsi [lsort -unique [lmap pin $startpoints { set tsi [tsi_of $pin]; if {$tsi eq ""} continue; set tsi }]]
    set scan_ends [llength [lsearch -all -glob $endpoints */SI]]
    set scan [expr {$scan_ends == 0 ? "none" : ($scan_ends == [llength $endpoints] ? "all" : "some")}]

    # Worst hold path through the cell
    # Skew is the late capture clock less the early launch clock, margin the
    # hold time and uncertainty less pessimism removal, and base the data
    # delay from the launch clock pin without the hold cells on the path.
    set timing [list none none "" "" "" "" "" "" ""]
    set path [lindex [find_timing_paths -through $input -path_delay min] 0]
    if {$path ne ""} {
      set start [get_property $path startpoint]
      set start_name [get_full_name $start]
      set points [get_property $path points]
      set launch [get_property [lindex $points 0] arrival]
      if {[string first / $start_name] >= 0} {
        foreach edge [get_timing_edges -to $start] {
          set from [get_property $edge from_pin]
          if {[instance_name [get_full_name $from]] eq [instance_name $start_name]} {
            set launch [get_property $from arrival_min_rise]
            break
          }
        }
      }
      set capture_pin [get_property $path endpoint_clock_pin]
      set capture ""
      if {$capture_pin ne "" && $capture_pin ne "NULL"} {
        set capture [get_property $capture_pin arrival_max_rise]
      }
      set padding 0.0
      set previous ""
      foreach point $points {
        set pin_name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [is_hold_cell [instance_name $pin_name]] && [string match */Y $pin_name]} {
          set padding [expr {$padding + $arrival - $previous}]
        }
        set previous $arrival
      }
      set arrival [get_property $path arrival]
      set required [get_property $path required]
      set skew [expr {$capture eq "" ? "" : $capture - $launch}]
      set margin [expr {$capture eq "" ? "" : $required - $capture}]
      set timing [list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
        [get_property $path slack] $skew $margin [expr {$arrival - $padding - $launch}] $padding \
        $start_name [get_full_name [get_property $path endpoint]]]
    }

    puts $result [join [list $name $master [join $end_groups ";"] [join $start_groups ";"] \
      [join $start_tsi ","] [join $end_tsi ","] $scan {*}$timing] "\t"]
  }
  close $result
  file rename -force $::env(CHECK_RESULT).part $::env(CHECK_RESULT)
  exit 0
}

# Tables of both sessions
set level [setting CHECK_LEVEL]
set out [setting CHECK_OUT]
file mkdir $out
set sessions {}
foreach mode {func shift} {
  set result [file join $out hold_${level}_$mode.tsv]
  set log [file join $out hold_${level}_$mode.log]
  file delete -force $result
  set ::env(CHECK_MODE) $mode
  set ::env(CHECK_RESULT) $result
  puts "hold buffers: $level, $mode mode, $corner corner"
  if {[catch {exec {*}[setting CHECK_TIMER] [info script] > $log 2>@1}] || ![file readable $result]} {
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      if {[string match "FAIL*" $line] || [string match "Error*" $line]} {
        puts "  $line"
      }
    }
    close $handle
    puts "FAIL  hold buffers: the $mode session failed, see $log"
    exit 1
  }
  lappend sessions $mode $result
}
unset ::env(CHECK_MODE) ::env(CHECK_RESULT)

# Each cell once: its walk, and its worst path over both modes
set cells [dict create]
foreach {session_mode file} $sessions {
  set handle [open $file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} continue
    set fields [split $line "\t"]
    set name [lindex $fields 0]
    set slack [lindex $fields 9]
    if {![dict exists $cells $name]} {
      dict set cells $name [dict create walk [lrange $fields 1 6] timing [lrange $fields 7 end] mode "" modes {}]
    }
    if {$slack eq ""} continue
    set record [dict get $cells $name]
    dict lappend record modes $session_mode
    set worst [lindex [dict get $record timing] 2]
    if {[dict get $record mode] eq "" || $slack < $worst} {
      dict set record timing [lrange $fields 7 end]
      dict set record mode $session_mode
    }
    dict set cells $name $record
  }
  close $handle
}

# Counts and medians by one key of each cell
proc table {handle title keys} {
  set groups [dict create]
  dict for {name key} $keys {
    dict lappend groups $key $name
  }
  set width 30
  dict for {key names} $groups {
    set width [expr {max($width, [string length $key])}]
  }
  set format "%-${width}s %7s %8s %8s %8s %8s %8s %8s"
  puts $handle $title
  puts $handle [format $format group cells skew margin base short padding slack]
  set rows [lsort -integer -decreasing -index 1 [lmap {key names} $groups { list $key [llength $names] $names }]]
  foreach row $rows {
    lassign $row key count names
    set medians {}
    foreach column {skew margin base short padding slack} {
      set values {}
      foreach name $names {
        lassign [dict get $::cells $name timing] launch capture slack skew margin base padding
        set value [expr {$column eq "short" ? ($slack eq "" ? "" : $padding - $slack) : [set $column]}]
        if {$value ne ""} {
          lappend values $value
        }
      }
      set value [median $values]
      lappend medians [expr {$value eq "" ? "-" : [format %.1f $value]}]
    }
    puts $handle [format $format $key $count {*}$medians]
  }
  puts $handle ""
}

proc keys_by {script} {
  set keys [dict create]
  dict for {name record} $::cells {
    dict set keys $name [apply [list {name record} $script] $name $record]
  }
  return $keys
}

set report [open [file join $out hold_buffers_$level.txt] w]
foreach handle [list stdout $report] {
  puts $handle "Hold cells of the $level at the $corner corner: [dict size $cells]"
  puts $handle "Name patterns: [join $hold_patterns {, }]"
  puts $handle "Medians in ps of the worst hold path through each cell, over both modes:"
  puts $handle "skew (late capture clock less early launch clock), margin (hold time and"
  puts $handle "uncertainty), base (data delay without hold cells), short (skew and margin"
  puts $handle "less base, what the hold cells make up), padding (hold cell delay)."
  puts $handle ""
  table $handle "By pattern and master" [keys_by {
    format "%s %s" [expr {[regexp {^scan_delay} $name] ? "scan_delay_<N>" : "hold<N>"}] [lindex [dict get $record walk] 0]
  }]
  table $handle "By clock pair (launch -> capture)" [keys_by {
    lassign [dict get $record timing] launch capture
    expr {$launch eq "none" ? "no hold path" : "$launch -> $capture"}
  }]
  table $handle "By mode of the worst path (and modes with a hold path)" [keys_by {
    set modes [dict get $record modes]
    expr {[llength $modes] ? "[dict get $record mode] ([join $modes { and }])" : "no hold path"}
  }]
  table $handle "By endpoint group" [keys_by {
    set groups [lindex [dict get $record walk] 1]
    expr {$groups eq "" ? "no endpoint" : [string map {; " + "} $groups]}
  }]
  table $handle "By startpoint group" [keys_by {
    set groups [lindex [dict get $record walk] 2]
    expr {$groups eq "" ? "no startpoint" : [string map {; " + "} $groups]}
  }]
  table $handle "By TSI, startpoint side -> endpoint side" [keys_by {
    lassign [dict get $record walk] master ends starts start_tsi end_tsi
    set start_tsi [expr {$start_tsi eq "" ? "-" : $start_tsi}]
    set end_tsi [expr {$end_tsi eq "" ? "-" : $end_tsi}]
    string cat "$start_tsi -> $end_tsi"
  }]
  table $handle "By scan path (endpoints on an SI pin)" [keys_by {
    string map {all "every endpoint SI" some "some endpoints SI" none "no endpoint SI"} [lindex [dict get $record walk] 5]
  }]
  table $handle "By path class: startpoint group -> endpoint group, clock pair" [keys_by {
    lassign [dict get $record walk] master ends starts
    lassign [dict get $record timing] launch capture
    string cat "[string map {; " + "} $starts] -> [string map {; " + "} $ends], $launch -> $capture"
  }]
}
close $report

set handle [open [file join $out hold_buffers_$level.tsv] w]
puts $handle [join {cell master endpoint_groups startpoint_groups start_tsi end_tsi scan worst_mode launch capture slack skew margin base padding startpoint endpoint} "\t"]
dict for {name record} $cells {
  puts $handle [join [list $name {*}[dict get $record walk] [dict get $record mode] {*}[dict get $record timing]] "\t"]
}
close $handle
exit 0
