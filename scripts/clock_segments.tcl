# Clock segment delays at SS and FF from the kit's cells and wires

set_thread_count 4

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set output_dir [expr {[info exists ::env(BUDGET_DIR)] ? $::env(BUDGET_DIR) : "build/clock_segments"}]
set work_dir [file join $output_dir work]
file mkdir $work_dir
set tables [open [file join $output_dir tables.txt] w]

proc table_line {args} {
  puts $::tables [join $args "  "]
  puts [join $args "  "]
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL  missing input $path"
    exit 1
  }
  return $path
}

proc read_text {path} {
  set in [open [need_file $path]]
  set text [read $in]
  close $in
  return $text
}

# Kit wire values
# setRC.tcl gives kilo-ohm and fF per um at the minimum width, and kilo-ohm
# a cut. The rules give, per layer and context, rows of spacing, coupling
# to one neighbour, ground capacitance of one side (both in pF per um) and
# resistance in kilo-ohm per um, all for the width in the table header.
set estimate_r [dict create]
set estimate_c [dict create]
set cut_r [dict create]
foreach line [split [read_text [file join $platform setRC.tcl]] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    dict set estimate_r $layer $r
    dict set estimate_c $layer $c
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut r]} {
    dict set cut_r $cut $r
  }
}

set rules_file [file join $platform rcx_patterns.rules]
set rules [dict create]
set table_key ""
foreach line [split [read_text $rules_file] "\n"] {
  if {[regexp {^Metal (\d+) (\S.*\S)\s*$} $line -> metal context]} {
    set table_key [list M$metal $context]
  } elseif {[regexp {^DIST count \d+ width (\S+)} $line -> table_width]} {
    set rows {}
  } elseif {[regexp {^END DIST} $line]} {
    dict set rules {*}$table_key [list $table_width $rows]
  } elseif {[llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lappend rows $line
  }
}

proc rules_table {layer context} {
  if {![dict exists $::rules $layer $context] || [llength [lindex [dict get $::rules $layer $context] 1]] == 0} {
    puts "FAIL  the rules have no $layer $context table"
    exit 1
  }
  return [dict get $::rules $layer $context]
}

# Coupling and one side's ground capacitance at a spacing, linear between rows
proc rules_at {layer context spacing} {
  set rows [lindex [rules_table $layer $context] 1]
  set previous [lindex $rows 0]
  if {$spacing <= [lindex $previous 0]} {
    return [lrange $previous 1 2]
  }
  foreach row [lrange $rows 1 end] {
    if {$spacing <= [lindex $row 0]} {
      set share [expr {($spacing - [lindex $previous 0]) / ([lindex $row 0] - [lindex $previous 0])}]
      return [list \
        [expr {[lindex $previous 1] + $share * ([lindex $row 1] - [lindex $previous 1])}] \
        [expr {[lindex $previous 2] + $share * ([lindex $row 2] - [lindex $previous 2])}]]
    }
    set previous $row
  }
  return [lrange [lindex $rows end] 1 2]
}

# Derived figures
# Resistance goes with 1/width from the rules' value at the table width. We
# take capacitance at the table width between the planes below and above,
# with a neighbour on each side at the wire's spacing, and charge the extra
# width with what the two planes add to a lone wire, all counted as area.
# Part of that gain is fringe, so the widening term is an upper bound.
set wire_kinds {
  trunk_m6 M6 0.160 0.064 M5 M7
  trunk_m7 M7 0.160 0.064 M6 M8
  signal_m5 M5 0.024 0.024 M4 M6
}
set layer_index {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
set derived [dict create]
foreach {kind layer width spacing below above} $wire_kinds {
  lassign [rules_table $layer "RESOVER 0"] table_width rows
  set sheet_r [lindex $rows 0 3]
  set r_per_um [expr {$sheet_r * $table_width / $width}]
  set between "OVER [dict get $layer_index $below] UNDER [dict get $layer_index $above]"
  lassign [rules_at $layer $between $spacing] coupling side_ground
  set lone_planes [lindex [rules_at $layer $between 1.0] 1]
  set lone_open [lindex [rules_at $layer "OVER 0" 1.0] 1]
  set area_per_um [expr {2.0 * ($lone_planes - $lone_open) / $table_width}]
  set c_table [expr {2.0 * ($coupling + $side_ground)}]
  set c_per_um [expr {$c_table + $area_per_um * ($width - $table_width)}]
  # kilo-ohm and fF per um
  dict set derived $kind [dict create layer $layer width $width spacing $spacing \
    r $r_per_um c [expr {$c_per_um * 1000.0}] c_table [expr {$c_table * 1000.0}] \
    area [expr {$area_per_um * 1000.0}] table_width $table_width sheet_r $sheet_r]
}

# Extraction check
# Each case is a 100 um wire with pins at its ends. A dense case adds a
# minimum-width neighbour on each side at the wire's spacing and full
# minimum-pitch crossings on the layers below and above.
read_lef [need_file [file join $platform lef asap7_tech_1x_201209.lef]]
set tech [ord::get_db_tech]
proc dbu {microns} { expr {round($microns * 1000)} }
proc layer_of {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    puts "FAIL  no layer $name in the technology"
    exit 1
  }
  return $layer
}

set probe_cases {
  trunk_m6_alone M6 0.160 - - -
  trunk_m6_pair M6 0.160 0.064 - -
  trunk_m6_dense M6 0.160 0.064 M5 M7
  trunk_m7_dense M7 0.160 0.064 M6 M8
  signal_m6_dense M6 0.032 0.032 M5 M7
  signal_m5_dense M5 0.024 0.024 M4 M6
  signal_m7_dense M7 0.032 0.032 M6 M8
}
set probe_length 100.0
set crossing_reach 2.0

set rule_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {$name in {M6 M7}} {
    lappend rule_layers "  + LAYER $name WIDTH [dbu 0.160] SPACING [dbu 0.064]"
  } else {
    lappend rule_layers "  + LAYER $name WIDTH [$layer getWidth] SPACING [$layer getSpacing]"
  }
}

# DEF point of a case at a distance along its wire and a place across it
proc probe_point {origin horizontal along across} {
  if {$horizontal} {
    return "[dbu [expr {$origin + $along}]] [dbu $across]"
  }
  return "[dbu [expr {$origin + $across}]] [dbu $along]"
}

set pins {}
set nets {}
set case_index 0
foreach {name layer width spacing below above} $probe_cases {
  set horizontal [expr {[[layer_of $layer] getDirection] eq "HORIZONTAL"}]
  set start_along 10.0
  set end_along [expr {$start_along + $probe_length}]
  set across 20.0
  set origin [expr {($probe_length + 30.0) * $case_index}]
  incr case_index

  set start [probe_point $origin $horizontal $start_along $across]
  set end [probe_point $origin $horizontal $end_along $across]
  set half [dbu [expr {$width / 2.0}]]
  set rule [expr {$width > [[layer_of $layer] getWidth] / 1000.0 ? "+ NONDEFAULTRULE trunk " : ""}]
  lappend pins "- ${name}_a + NET $name + DIRECTION INPUT + USE SIGNAL + LAYER $layer ( -$half -$half ) ( $half $half ) + PLACED ( $start ) N ;"
  lappend pins "- ${name}_b + NET $name + DIRECTION OUTPUT + USE SIGNAL + LAYER $layer ( -$half -$half ) ( $half $half ) + PLACED ( $end ) N ;"
  lappend nets "- $name ( PIN ${name}_a ) ( PIN ${name}_b ) ${rule}+ ROUTED $layer ( $start ) ( $end ) ;"

  if {$spacing ne "-"} {
    set neighbour_width [expr {[[layer_of $layer] getWidth] / 1000.0}]
    foreach side {-1 1} {
      set offset [expr {$across + $side * ($width / 2.0 + $spacing + $neighbour_width / 2.0)}]
      lappend nets "- ${name}_side$side + ROUTED $layer ( [probe_point $origin $horizontal $start_along $offset] ) ( [probe_point $origin $horizontal $end_along $offset] ) ;"
    }
  }

  foreach crossing [list $below $above] {
    if {$crossing eq "-"} continue
    set pitch [expr {[[layer_of $crossing] getPitch] / 1000.0}]
    for {set step 0} {$step * $pitch <= $probe_length} {incr step} {
      set along [expr {$start_along + $step * $pitch}]
      set from [probe_point $origin [expr {!$horizontal}] [expr {$across - $crossing_reach}] $along]
      set to [probe_point $origin [expr {!$horizontal}] [expr {$across + $crossing_reach}] $along]
      lappend nets "- ${name}_${crossing}_$step + ROUTED $crossing ( $from ) ( $to ) ;"
    }
  }
}

set probe_def [file join $work_dir wire_probe.def]
set out [open $probe_def w]
puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN clock_segments ;"
puts $out "UNITS DISTANCE MICRONS 1000 ;"
puts $out "DIEAREA ( 0 0 ) ( [dbu [expr {($probe_length + 30.0) * $case_index}]] [dbu [expr {$probe_length + 30.0}]] ) ;"
puts $out "NONDEFAULTRULES 1 ;\n- trunk\n[join $rule_layers \n] ;\nEND NONDEFAULTRULES"
puts $out "PINS [llength $pins] ;\n[join $pins \n]\nEND PINS"
puts $out "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
close $out

read_def $probe_def
extract_parasitics -exact -ext_model_file $rules_file
set probe_spef [file join $work_dir wire_probe.spef]
write_spef $probe_spef

# Totals from the written file, coupling counted as ground as the timer does
set extracted [dict create]
set net_texts [dict create]
foreach chunk [lrange [split [string map [list "*D_NET" \x01] [read_text $probe_spef]] \x01] 1 end] {
  if {[regexp {^\s*\S+\s+(\S+)\s*\n\*CONN\s*\n\*P (\S+)_a } $chunk -> total name]} {
    dict set net_texts $name [list $total $chunk]
  }
}
foreach {name layer width spacing below above} $probe_cases {
  if {![dict exists $net_texts $name]} {
    puts "FAIL  no extracted net for the $name probe"
    exit 1
  }
  lassign [dict get $net_texts $name] total chunk
  set resistance 0.0
  regexp {\*RES\s*\n(.*)\*END} $chunk -> resistor_lines
  foreach line [split $resistor_lines "\n"] {
    if {[llength $line] == 4} {
      set resistance [expr {$resistance + [lindex $line 3]}]
    }
  }
  # SPEF is in pF and ohm
  dict set extracted $name [dict create layer $layer width $width spacing $spacing \
    r [expr {$resistance / 1000.0 / $probe_length}] c [expr {$total * 1000.0 / $probe_length}]]
}

table_line "Table 1. Wire resistance and capacitance per um"
table_line [format "%-18s %-6s %-9s %-11s %-12s %-12s %s" source layer width_um spacing_um r_ohm_per_um c_fF_per_um rc_fs_per_um2]
foreach {kind values} $derived {
  dict with values {
    table_line [format "%-18s %-6s %-9.3f %-11.3f %-12.3f %-12.4f %.3f" "derived $kind" $layer $width $spacing \
      [expr {$r * 1000.0}] $c [expr {$r * 1000.0 * $c}]]
  }
}
foreach {kind values} $extracted {
  dict with values {
    table_line [format "%-18s %-6s %-9.3f %-11s %-12.3f %-12.4f %.3f" $kind $layer $width $spacing \
      [expr {$r * 1000.0}] $c [expr {$r * 1000.0 * $c}]]
  }
}
foreach layer {M5 M6 M7} {
  table_line [format "%-18s %-6s %-9s %-11s %-12.3f %-12.4f %.3f" "estimate setRC" $layer minimum - \
    [expr {[dict get $estimate_r $layer] * 1000.0}] [dict get $estimate_c $layer] \
    [expr {[dict get $estimate_r $layer] * 1000.0 * [dict get $estimate_c $layer]}]]
}
table_line ""
foreach {kind values} $derived {
  dict with values {
    table_line [format "%s: rules resistance %.4f kohm/um at %.3f um, table capacitance %.4f fF/um at %.3f um, area term %.4f fF/um per um of width" \
      $kind $sheet_r $table_width $c_table $table_width $area]
  }
}
foreach {kind check} {trunk_m6 trunk_m6_dense trunk_m7 trunk_m7_dense signal_m5 signal_m5_dense} {
  table_line [format "%s derived over %s extracted: resistance %.3f, capacitance %.3f" $kind $check \
    [expr {[dict get $derived $kind r] / [dict get $extracted $check r]}] \
    [expr {[dict get $derived $kind c] / [dict get $extracted $check c]}]]
}
table_line ""

# Timing corners and libraries
define_corners ss ff
set library_dir [file join $platform lib NLDM]
foreach corner {ss ff} {
  set corner_key [string toupper $corner]
  foreach pattern [list "*_INVBUF_SLVT_${corner_key}_*" "*_SEQ_SLVT_${corner_key}_*" "*_AO_SLVT_${corner_key}_*" "*_INVBUF_RVT_${corner_key}_*"] {
    set files [glob -nocomplain -directory $library_dir $pattern]
    if {[llength $files] != 1} {
      puts "FAIL  expected one library for $pattern, found [llength $files]"
      exit 1
    }
    read_liberty -corner $corner [lindex $files 0]
  }
}

# Repeated wire chains
# Every chain has ten repeaters of one cell at one spacing, the first fed
# with a 30 ps slew. Stage k is repeater k and its wire to the input of
# repeater k + 1; stages 4 and 5 are in steady state.
set chain_stages 9
set measured_stage 4
# Spacings past 200 um find where the wide wire's optimum lies
set spacings {}
for {set spacing 30} {$spacing <= 200} {incr spacing 10} {
  lappend spacings $spacing
}
set main_range [list 30 200]
for {set spacing 225} {$spacing <= 400} {incr spacing 25} {
  lappend spacings $spacing
}
set sink_slew_aim 55.0
set trunk_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# A wire enters and leaves through a stack of single cuts from M1
proc stack_r {layer} {
  set total 0.0
  for {set level 1} {$level < [string range $layer 1 end]} {incr level} {
    set total [expr {$total + [dict get $::cut_r V$level]}]
  }
  return $total
}

set wire_models [dict create]
foreach {model kind source} {
  m6_derived trunk_m6 derived
  m7_derived trunk_m7 derived
  m6_extracted trunk_m6_dense extracted
  m7_extracted trunk_m7_dense extracted
  m5_derived signal_m5 derived
  m5_extracted signal_m5_dense extracted
} {
  set values [dict get [set $source] $kind]
  dict set wire_models $model [list [dict get $values layer] [dict get $values r] [dict get $values c] \
    [stack_r [dict get $values layer]]]
}

set chains {}
foreach model [dict keys $wire_models] {
  set cells [expr {[string match m5_* $model] ? {BUFx12f_ASAP7_75t_SL} : $trunk_cells}]
  foreach cell $cells {
    foreach spacing $spacings {
      lappend chains [list $model $cell $spacing "${model}_[lindex [split $cell _] 0]_$spacing"]
    }
  }
}

set ports {}
set lines {}
set spef_nets {}
set segment_length 5.0
foreach chain $chains {
  lassign $chain model cell spacing id
  lassign [dict get $wire_models $model] layer r_per_um c_per_um via_r
  lappend ports "input i_$id" "output o_$id"
  for {set stage 0} {$stage <= $chain_stages} {incr stage} {
    set input [expr {$stage == 0 ? "i_$id" : "w_${id}_[expr {$stage - 1}]"}]
    set output [expr {$stage == $chain_stages ? "o_$id" : "w_${id}_$stage"}]
    lappend lines "  $cell r_${id}_$stage (.A($input), .Y($output));"
  }

  # A ladder of pi sections with the cut stacks at both ends
  set segments [expr {max(4, int(ceil($spacing / $segment_length)))}]
  set segment_r [expr {$r_per_um * $spacing / $segments}]
  set segment_c [expr {$c_per_um * $spacing / $segments}]
  for {set stage 0} {$stage < $chain_stages} {incr stage} {
    set net w_${id}_$stage
    set driver r_${id}_$stage:Y
    set load r_${id}_[expr {$stage + 1}]:A
    set text "*D_NET $net [format %.5f [expr {$c_per_um * $spacing}]]\n*CONN\n*I $driver O\n*I $load I\n*CAP\n"
    for {set node 0} {$node <= $segments} {incr node} {
      set share [expr {$node == 0 || $node == $segments ? 0.5 : 1.0}]
      append text "[expr {$node + 1}] $net:$node [format %.6f [expr {$share * $segment_c}]]\n"
    }
    append text "*RES\n1 $driver $net:0 [format %.6f $via_r]\n"
    for {set node 0} {$node < $segments} {incr node} {
      append text "[expr {$node + 2}] $net:$node $net:[expr {$node + 1}] [format %.6f $segment_r]\n"
    }
    append text "[expr {$segments + 2}] $net:$segments $load [format %.6f $via_r]\n*END\n"
    lappend spef_nets $text
  }
}

# Gate fixtures
# Loads are port loads, or the input of a cell that drives an empty port.
set fixtures {}
foreach cell {ICGx2_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL} {
  foreach load {5 20 BUFx24_ASAP7_75t_SL} {
    lappend fixtures [list $cell CLK GCLK $load]
  }
}
foreach cell {BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
  foreach load {50 200} {
    lappend fixtures [list $cell A Y $load]
  }
}
lappend fixtures [list HB4xp67_ASAP7_75t_R A Y 5]

lappend ports "input tie_high" "input tie_low"
set port_loads {}
set fixture_index 0
foreach fixture $fixtures {
  lassign $fixture cell input output load
  set id g$fixture_index
  incr fixture_index
  lappend ports "input i_$id" "output o_$id"
  set pins ".$input\(i_$id)"
  if {[string match ICG* $cell]} {
    append pins ", .ENA(tie_high), .SE(tie_low)"
  }
  if {[string is double $load]} {
    lappend lines "  $cell u_$id ($pins, .$output\(o_$id));"
    dict set port_loads o_$id $load
  } else {
    lappend lines "  $cell u_$id ($pins, .$output\(n_$id));"
    lappend lines "  $load l_$id (.A(n_$id), .Y(o_$id));"
    dict set port_loads o_$id 0
  }
}

# The divider path as built: flop, inverter and clock mux on its A1 leg,
# loaded by the root buffer
set divider_flops {DFFHQNx1_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL}
foreach flop $divider_flops {
  set id d[lindex [split $flop _] 0]
  lappend ports "input c_$id" "input d_$id" "output o_$id"
  set scan [expr {[string match SDF* $flop] ? ", .SE(tie_low), .SI(tie_low)" : ""}]
  lappend lines "  $flop f_$id (.CLK(c_$id), .D(d_$id)$scan, .QN(q_$id));"
  lappend lines "  INVx3_ASAP7_75t_SL v_$id (.A(q_$id), .Y(a_$id));"
  lappend lines "  AO22x2_ASAP7_75t_SL m_$id (.A1(a_$id), .A2(tie_high), .B1(tie_low), .B2(tie_low), .Y(y_$id));"
  lappend lines "  BUFx24_ASAP7_75t_SL b_$id (.A(y_$id), .Y(o_$id));"
  dict set port_loads o_$id 0
}

set netlist [file join $work_dir clock_segments.v]
set out [open $netlist w]
puts $out "module clock_segments ([join [lmap port $ports {lindex $port 1}] {, }]);"
foreach port $ports {
  puts $out "  $port;"
}
set port_names [lmap port $ports {lindex $port 1}]
set wires [lsort -unique [regexp -all -inline {\m[a-z]_[A-Za-z0-9_]+(?=\))} [join $lines \n]]]
foreach wire $wires {
  if {$wire ni $port_names} {
    puts $out "  wire $wire;"
  }
}
puts $out [join $lines \n]
puts $out "endmodule"
close $out

set chain_spef [file join $work_dir chains.spef]
set out [open $chain_spef w]
puts $out "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"clock_segments\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $out "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $out "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
puts $out [join $spef_nets \n]
close $out

# The technology LEF is loaded, so the cells need their own views to link
foreach lef {asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef} {
  read_lef [need_file [file join $platform lef $lef]]
}
read_verilog $netlist
link_design clock_segments
read_spef $chain_spef

set_input_transition 30 [all_inputs]
set_case_analysis 1 [get_ports tie_high]
set_case_analysis 0 [get_ports tie_low]
dict for {port load} $port_loads {
  set_load $load [get_ports $port]
}
create_clock -name divider_clock -period 1000 [get_ports c_d*]
set_propagated_clock [all_clocks]

# Arrival and slew in ps at each pin of the worst path of a corner
set path_file [file join $work_dir path.json]
proc path_points {corner args} {
  report_checks -unconstrained -corner $corner {*}$args -format json -fields slew -digits 6 > $::path_file
  set points [dict create]
  set text [read_text $::path_file]
  foreach {match pin arrival slew} [regexp -all -inline {"pin": "([^"]+)",[^\}]*?"arrival": ([-0-9.e+]+),[^\}]*?"slew": ([-0-9.e+]+)} $text] {
    dict set points $pin [list [expr {$arrival * 1e12}] [expr {$slew * 1e12}]]
  }
  if {[dict size $points] == 0} {
    puts "FAIL  no path at $corner for $args"
    exit 1
  }
  return $points
}

proc point {points pin index} {
  if {![dict exists $points $pin]} {
    puts "FAIL  the path misses $pin"
    exit 1
  }
  return [lindex [dict get $points $pin] $index]
}

# Repeated wire at SS
set stage_results [dict create]
foreach chain $chains {
  lassign $chain model cell spacing id
  set points [path_points ss -rise_from [get_ports i_$id] -to [get_ports o_$id]]
  set stage_delays {}
  foreach stage [list $measured_stage [expr {$measured_stage + 1}]] {
    lappend stage_delays [expr {[point $points r_${id}_[expr {$stage + 1}]/A 0] - [point $points r_${id}_$stage/A 0]}]
  }
  lassign $stage_delays stage_delay next_delay
  if {abs($stage_delay - $next_delay) > 0.01 * $stage_delay} {
    puts "FAIL  $id is not in steady state: [format {%.3f and %.3f ps} $stage_delay $next_delay]"
    exit 1
  }
  dict set stage_results $model $cell $spacing [list \
    [expr {$stage_delay * 100.0 / $spacing}] $stage_delay \
    [point $points r_${id}_$measured_stage/Y 1] [point $points r_${id}_[expr {$measured_stage + 1}]/A 1]]
}

proc short_name {cell} {
  return [lindex [split $cell _] 0]
}

set model_titles {
  m6_derived "M6 0.16 um, derived"
  m7_derived "M7 0.16 um, derived"
  m6_extracted "M6 0.16 um, extracted dense"
  m7_extracted "M7 0.16 um, extracted dense"
  m5_derived "M5 0.024 um, derived"
  m5_extracted "M5 0.024 um, extracted dense"
}
table_line "Table 2. Repeated wire at SS, rising edge, ps per 100 um (steady stage delay / spacing)"
foreach group {{m6_derived m7_derived m6_extracted m7_extracted} {m5_derived m5_extracted}} {
  set header [format "%-10s" spacing_um]
  set columns {}
  foreach model $group {
    foreach cell [dict keys [dict get $stage_results $model]] {
      lappend columns [list $model $cell]
      append header [format " %-13s" "[string range $model 0 1]_[string range $model 3 5] [string map {BUF {}} [short_name $cell]]"]
    }
  }
  table_line $header
  foreach spacing $spacings {
    set row [format "%-10d" $spacing]
    foreach column $columns {
      append row [format " %-13.2f" [lindex [dict get $stage_results {*}$column $spacing] 0]]
    }
    table_line $row
  }
  table_line ""
}

# Best over a spacing range, and over the spacings whose far-end slew meets the aim
proc best_stage {by_cell low high slew_limit} {
  set best {}
  dict for {cell by_spacing} $by_cell {
    dict for {spacing result} $by_spacing {
      if {$spacing < $low || $spacing > $high || [lindex $result 3] > $slew_limit} continue
      if {$best eq "" || [lindex $result 0] < [lindex $best 2 0]} {
        set best [list $cell $spacing $result]
      }
    }
  }
  return $best
}

table_line "Table 3. Delay-optimal repeater and spacing per wire at SS"
table_line [format "%-30s %-18s %-10s %-10s %-13s %-9s %-15s %s" wire search repeater spacing_um ps_per_100um stage_ps output_slew_ps far_end_slew_ps]
foreach model [dict keys $stage_results] {
  set by_cell [dict get $stage_results $model]
  foreach {search low high slew_limit} [list \
    "30-200 um" {*}$main_range 1e9 \
    "30-400 um" 30 400 1e9 \
    "far slew <= [format %.0f $sink_slew_aim] ps" 30 400 $sink_slew_aim] {
    set best [best_stage $by_cell $low $high $slew_limit]
    if {$best eq ""} {
      table_line [format "%-30s %-18s none" [dict get $model_titles $model] $search]
      continue
    }
    lassign $best cell spacing result
    table_line [format "%-30s %-18s %-10s %-10d %-13.2f %-9.2f %-15.2f %.2f" [dict get $model_titles $model] $search [short_name $cell] $spacing {*}$result]
  }
}
table_line ""

table_line "Table 4. Best spacing per repeater at SS, 30-200 um"
table_line [format "%-30s %-10s %-10s %-13s %-15s %s" wire repeater spacing_um ps_per_100um output_slew_ps far_end_slew_ps]
foreach model [dict keys $stage_results] {
  dict for {cell by_spacing} [dict get $stage_results $model] {
    lassign [best_stage [dict create $cell $by_spacing] {*}$main_range 1e9] cell spacing result
    lassign $result per_100 stage output_slew far_slew
    table_line [format "%-30s %-10s %-10d %-13.2f %-15.2f %.2f" [dict get $model_titles $model] [short_name $cell] $spacing $per_100 $output_slew $far_slew]
  }
}
table_line ""

# Gate delays at SS and FF
proc arc_figures {corner from to edge input_port output_port} {
  set points [path_points $corner -${edge}_from [get_ports $input_port] -to [get_ports $output_port]]
  return [list [expr {[point $points $to 0] - [point $points $from 0]}] [point $points $to 1]]
}

table_line "Table 5. Gate delays, 30 ps input slew, ps (delay at 50 %, output slew 10-90 %)"
table_line [format "%-22s %-10s %-12s %-9s %-9s %-9s %-9s %-9s %-9s %-8s %s" cell arc load ss_rise ss_fall ff_rise ff_fall ss_slew_r ff_slew_r ss/ff_r ss/ff_f]
set fixture_index 0
foreach fixture $fixtures {
  lassign $fixture cell input output load
  set id g$fixture_index
  incr fixture_index
  set figures {}
  foreach corner {ss ff} {
    foreach edge {rise fall} {
      lappend figures [arc_figures $corner u_$id/$input u_$id/$output $edge i_$id o_$id]
    }
  }
  lassign $figures ss_rise ss_fall ff_rise ff_fall
  set load_text [expr {[string is double $load] ? "$load fF" : "[short_name $load] pin"}]
  table_line [format "%-22s %-10s %-12s %-9.2f %-9.2f %-9.2f %-9.2f %-9.2f %-9.2f %-8.2f %.2f" \
    [string map {_ASAP7_75t {}} $cell] "$input->$output" $load_text \
    [lindex $ss_rise 0] [lindex $ss_fall 0] [lindex $ff_rise 0] [lindex $ff_fall 0] \
    [lindex $ss_rise 1] [lindex $ff_rise 1] \
    [expr {[lindex $ss_rise 0] / [lindex $ff_rise 0]}] [expr {[lindex $ss_fall 0] / [lindex $ff_fall 0]}]]
}
table_line ""

# Rising mux output: the flop output falls, the inverter output rises
table_line "Table 6. Divider path, 30 ps clock slew, mux loaded by a BUFx24 SLVT pin, ps per stage for the rising and the falling mux output"
set divider_totals [dict create]
table_line [format "%-12s %-7s %-8s %-10s %-10s %-11s %-12s %s" flop corner mux_edge clk_to_qn inverter mux_a1_y clk_to_mux mux_slew]
foreach flop $divider_flops {
  set id d[short_name $flop]
  foreach corner {ss ff} {
    foreach edge {rise fall} {
      set points [path_points $corner -from [get_pins f_$id/CLK] -${edge}_to [get_ports o_$id]]
      set arrivals [lmap pin [list f_$id/CLK f_$id/QN v_$id/Y m_$id/Y] { point $points $pin 0 }]
      set stages {}
      for {set index 1} {$index < [llength $arrivals]} {incr index} {
        lappend stages [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
      }
      set to_mux [expr {[lindex $arrivals 3] - [lindex $arrivals 0]}]
      dict set divider_totals $flop $edge $corner $to_mux
      table_line [format "%-12s %-7s %-8s %-10.2f %-10.2f %-11.2f %-12.2f %.2f" [short_name $flop] $corner $edge {*}$stages \
        $to_mux [point $points m_$id/Y 1]]
    }
  }
}
table_line ""
table_line "Table 7. Divider path, SS/FF ratio of clock to mux output"
table_line [format "%-12s %-10s %s" flop rise fall]
foreach flop $divider_flops {
  set ratios [lmap edge {rise fall} {
    expr {[dict get $divider_totals $flop $edge ss] / [dict get $divider_totals $flop $edge ff]}
  }]
  table_line [format "%-12s %-10.2f %.2f" [short_name $flop] {*}$ratios]
}

close $tables
puts "clock segments: tables in [file join $output_dir tables.txt]"
exit
