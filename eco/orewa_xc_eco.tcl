# Release 1.3 ECO on the routed top of release 1.2.1: PROTECT_CMD and PROTECT_ACTIVE
source flow/common/open.tcl
source flow/common/report.tcl
source flow/xc/settings.tcl
source [env_list ECO_HOOKS]

set results [env_list RESULTS_DIR]
set start [env_list ECO_START]
set rules [env_list PLATFORM_DIR]/rcx_patterns.rules

# Frozen top, both corners and modes
read_lef [env_list TECH_LEF]
foreach lef [concat [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
  read_lef $lef
}
define_corners slow fast
foreach lib [env_list LIBS_SLOW] {
  read_liberty -corner slow $lib
}
foreach lib [env_list LIBS_FAST] {
  read_liberty -corner fast $lib
}
read_db $start
set_wire_values
set ::clock_tree_built 1
read_sdc -mode func [env_list SDC_FUNC]
read_sdc -mode shift [env_list SDC_SHIFT]
define_scene shift_slow -mode shift -liberty [env_list LIBS_SLOW]
define_scene shift_fast -mode shift -liberty [env_list LIBS_FAST]
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_dont_use [env_list DONT_USE]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M7

set block [ord::get_db_block]
set db [ord::get_db]

# Fill out, and the routes open to edits
remove_fillers
global_route -start_incremental

# Instances by their RTL name
# Register names carry the synthesis suffix ($_DFF_P_ and the like) and
# escaped brackets; the lookup takes the plain name.
set by_name [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $plain {} plain
  dict set by_name $plain $inst
}

proc register {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "eco: no register $name in the frozen top"
  }
  return [dict get $by_name $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# New cells and nets
set added_insts {}
set unused {}
set added_nets {}
set touched_nets [dict create]

proc new_net {name} {
  global block added_nets
  set net [odb::dbNet_create $block eco_${name}_net]
  if {$net eq "NULL"} {
    error "eco: net eco_${name}_net exists"
  }
  lappend added_nets $net
  return $net
}

proc connect {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# A gate from its master, its inputs as {pin net ...}, and a new output net
proc gate {cell name inputs} {
  global db block added_insts
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "eco: no master $cell"
  }
  set inst [odb::dbInst_create $block $master eco_$name]
  lappend added_insts $inst
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set out [new_net $name]
  connect $inst Y $out
  return $out
}

proc inverted {net name} {
  return [gate INVx1 $name [list A $net]]
}

# A scan register with its RTL name; data and clock are connected later
proc new_register {name} {
  global db block added_insts new_registers
  set master [$db findMaster SDFHx1_ASAP7_75t_R]
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block $master "$escaped\$_DFFE_PP_"]
  lappend added_insts $inst
  lappend new_registers $inst
  set out [new_net [string map {. _ [ _ ] {}} $name]_n]
  connect $inst QN $out
  return $inst
}

set new_registers {}

# Sources, all register outputs (QN, so every one is inverted)
set rst_n [pin_net [register u_switch.u_regs.rst_q] QN]
set valid_n [pin_net [register u_regs.switch_valid] QN]
set ack_n [pin_net [register u_switch.u_regs.reg_ack] QN]
set busy_n [pin_net [register u_switch.u_regs.busy] QN]
set write_n [pin_net [register u_axi_slave.reg_write] QN]
for {set bit 0} {$bit < 14} {incr bit} {
  set addr_n($bit) [pin_net [register u_axi_slave.reg_addr\[$bit\]] QN]
}
foreach bit {0 4 5 6} {
  set wdata_n($bit) [pin_net [register u_axi_slave.reg_wdata\[$bit\]] QN]
}
set access_n [pin_net [register u_switch.u_map.access_q1] QN]
set access_write_n [pin_net [register u_switch.u_map.access_write_q1] QN]
set access_last_n [pin_net [register u_switch.u_map.access_q2] QN]

# Decode of word addresses 0x00A (PROTECT_CMD) and 0x00B (PROTECT_ACTIVE)
set high_zero [gate AND5x1 addr_high_zero [list A $addr_n(13) B $addr_n(12) C $addr_n(11) D $addr_n(10) E $addr_n(9)]]
set middle_zero [gate AND5x1 addr_middle_zero [list A $addr_n(8) B $addr_n(7) C $addr_n(6) D $addr_n(5) E $addr_n(4)]]
set bits_3_1 [gate NOR2x1 addr_bits_3_1 [list A $addr_n(3) B $addr_n(1)]]
set hit [gate AND4x1 hit_protect [list A $high_zero B $middle_zero C $bits_3_1 D $addr_n(2)]]
set addr_0 [inverted $addr_n(0) addr_0]

# Request taken at once: valid, no answer pending, no map access running
set answer_pending [gate NAND2x1 answer_pending [list A $ack_n B $busy_n]]
set accept [gate NOR2x1 accept [list A $valid_n B $answer_pending]]
set rst [inverted $rst_n rst]
set take [gate AND3x1 take_protect [list A $accept B $hit C $rst]]

# Command register writes
set write [inverted $write_n write]
set command_write [gate AND3x1 command_write [list A $take B $write C $addr_n(0)]]
set command_hold [gate NOR2x1 command_hold [list A $rst_n B $command_write]]

# Reads, the map's answer first
set map_idle [gate OA21x2 map_idle [list A1 $access_n A2 $access_write_n B $access_last_n]]
set read [gate AND3x1 read_protect [list A $take B $write_n C $map_idle]]
set read_command [gate AND2x2 read_command [list A $read B $addr_n(0)]]
set read_active [gate AND2x2 read_active [list A $read B $addr_0]]

# PROTECT_CMD: LOCKOUT from bit 0, FORCE from bits 6:4
foreach name {u_switch.u_regs.lockout u_switch.u_regs.force_switch[0] u_switch.u_regs.force_switch[1] u_switch.u_regs.force_switch[2]} \
    bit {0 4 5 6} index {0 1 2 3} {
  set inst [new_register $name]
  set command_n($index) [pin_net $inst QN]
  set command($index) [inverted $command_n($index) command_$index]
  set wdata [inverted $wdata_n($bit) wdata_$bit]
  connect $inst D [gate AO22x1 command_next_$index [list A1 $command_write A2 $wdata B1 $command_hold B2 $command($index)]]
}

# Sampled copies
# Each copy loads like the frozen register it sits beside (its template):
# the template's D is an AO32 of a load enable with its data and a hold
# enable with its own value. The copies take the enables and put their own
# data and value in. The data pin is the AND input that differs between the
# templates of one group.
proc load_gates {templates} {
  set gates {}
  foreach template $templates {
    set gate [driver_of [pin_net [register $template] D]]
    if {![string match AO32x* [master_of $gate]]} {
      error "eco: $template is not loaded by an AO32 ([master_of $gate])"
    }
    lappend gates $gate
  }
  set data_pins {}
  foreach pin {A1 A2 A3} {
    set nets [lsort -unique [lmap gate $gates { [pin_net $gate $pin] getName }]]
    if {[llength $nets] > 1} {
      lappend data_pins $pin
    }
  }
  if {[llength $data_pins] != 1} {
    error "eco: the load gates of $templates differ on $data_pins"
  }
  foreach gate $gates template $templates {
    set own [driver_of [pin_net $gate B1]]
    if {![string match INVx* [master_of $own]] || [[pin_net $own A] getName] ne [[pin_net [register $template] QN] getName]} {
      error "eco: B1 of the load gate of $template is not its own value"
    }
  }
  return [list [lindex $gates 0] [lindex $data_pins 0]]
}

proc sampled_copy {name load_gate data_pin data} {
  set inst [new_register $name]
  set value [inverted [pin_net $inst QN] [string map {. _ [ _ ] {}} $name]]
  set inputs [list B1 $value B2 [pin_net $load_gate B2] $data_pin $data]
  foreach pin {A1 A2 A3} {
    if {$pin ne $data_pin} {
      lappend inputs $pin [pin_net $load_gate $pin]
    }
  }
  connect $inst D [gate AO32x1 [string map {. _ [ _ ] {}} $name]_next $inputs]
  return [list [pin_net $inst QN] $value]
}

lassign [load_gates {u_switch.u_protect.failed_q[0] u_switch.u_protect.failed_q[1] u_switch.u_protect.failed_q[2] u_switch.u_protect.failed_q[3]}] \
  ingress_gate ingress_pin
lassign [load_gates {u_switch.u_protect.egress_failed_q[0] u_switch.u_protect.egress_failed_q[1] u_switch.u_protect.egress_failed_q[2] u_switch.u_protect.egress_failed_q[3]}] \
  egress_gate egress_pin

# Port w (0 to 2) is forced, port 3's slot stands for the lockout
foreach w {0 1 2 3} name {force_q[0] force_q[1] force_q[2] lockout_q} index {1 2 3 0} {
  lassign [sampled_copy u_switch.u_protect.$name $ingress_gate $ingress_pin $command($index)] ingress_command_n($w) ingress_command($w)
  lassign [sampled_copy u_switch.u_protect.egress_$name $egress_gate $egress_pin $ingress_command($w)] egress_command_n($w) egress_command($w)
}

# The choice of each direction
# Every input of the choice that reads failed port w now reads "failed or
# forced" (w of 0 to 2) or "failed or locked out" (w = 3). An input is part
# of the choice if all registers that it reaches are the direction's select
# registers, and the ECO stops on one that reaches both kinds.
proc sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm Y] eq "NULL"}]
}

proc reached_registers {inst} {
  set seen [dict create]
  set found [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue gate]
    foreach iterm [$gate getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set next [$load getInst]
        if {[sequential $next]} {
          dict set found [string map {\\ {}} [$next getName]] 1
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}

proc choice_loads {net select_pattern skip_inverters} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[sequential $inst]} continue
    if {$skip_inverters && [string match INVx* [master_of $inst]]} continue
    set reached [reached_registers $inst]
    set selects [lsearch -all -inline -regexp $reached $select_pattern]
    if {[llength $selects] == [llength $reached] && [llength $reached]} {
      lappend loads $iterm
    } elseif {[llength $selects]} {
      error "eco: [$inst getName] on [$net getName] reaches both the choice and other registers"
    }
  }
  return $loads
}

set choice_moves 0
proc move_loads {iterms net} {
  global touched_nets choice_moves
  foreach iterm $iterms {
    dict set touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
    incr choice_moves
  }
  dict set touched_nets [$net getName] 1
}

# $(direction)_counts_n(w): failed or commanded, inverted; _counts(w) the same upright
foreach direction {ingress egress} failed {failed_q egress_failed_q} \
    select_pattern {{^u_switch\.u_ingress_select\.(select_q|preempt_q)} {^u_switch\.u_bridge\.select_q}} {
  foreach w {0 1 2 3} {
    set failed_n [pin_net [register u_switch.u_protect.$failed\[$w\]] QN]
    set command_n_net [set ${direction}_command_n($w)]
    set low [choice_loads $failed_n $select_pattern 1]
    set high {}
    foreach iterm [$failed_n getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match INVx* [master_of $inst]]} {
        lappend high {*}[choice_loads [pin_net $inst Y] $select_pattern 0]
      }
    }
    set counts_n [gate AND2x2 ${direction}_counts_n_$w [list A $failed_n B $command_n_net]]
    set counts [gate NAND2x1 ${direction}_counts_$w [list A $failed_n B $command_n_net]]
    set ${direction}_counts_n($w) $counts_n
    set ${direction}_counts($w) $counts
    move_loads $low $counts_n
    move_loads $high $counts
    puts "eco: $direction port $w: [llength $low] inverted and [llength $high] upright inputs of the choice moved"
  }
}

# PROTECT_ACTIVE: candidates while neither lockout nor port 3 holds back
for {set w 0} {$w < 3} {incr w} {
  set active($w) [gate AND2x2 active_$w [list A $ingress_counts($w) B $ingress_counts_n(3)]]
}

# Read data and error of the switch's register decode
proc extend_input {name pin cell inputs} {
  set inst [register $name]
  set old [pin_net $inst $pin]
  set label [string map {. _ [ _ ] {}} $name]
  set new [gate $cell ${label}_eco [concat $inputs [list $old]]]
  connect $inst $pin $new
}
extend_input u_switch.u_regs.reg_rdata\[0\] D AO221x1 [list A1 $read_command A2 $command(0) B1 $read_active B2 $active(0) C]
extend_input u_switch.u_regs.reg_rdata\[1\] D AO21x1 [list A1 $read_active A2 $active(1) B]
extend_input u_switch.u_regs.reg_rdata\[2\] D AO21x1 [list A1 $read_active A2 $active(2) B]
extend_input u_switch.u_regs.reg_rdata\[4\] D AO221x1 [list A1 $read_command A2 $command(1) B1 $read_active B2 $ingress_command(3) C]
extend_input u_switch.u_regs.reg_rdata\[5\] D AO21x1 [list A1 $read_command A2 $command(2) B]
extend_input u_switch.u_regs.reg_rdata\[6\] D AO21x1 [list A1 $read_command A2 $command(3) B]
set miss [inverted $hit miss_protect]
extend_input u_switch.u_regs.reg_error D AND2x2 [list A $miss B]

puts "eco: [llength $added_insts] cells and [llength $added_nets] nets added, $choice_moves inputs of the choice moved"

# Unused gates
# A failed port's value may have no upright or no inverted input in the
# choice, and its gate for that polarity then drives nothing.
foreach inst $added_insts {
  set out [$inst findITerm Y]
  if {$out eq "NULL"} continue
  set net [$out getNet]
  if {[llength [$net getITerms]] == 1} {
    lappend unused $inst $net
  }
}
foreach {inst net} $unused {
  set added_insts [lsearch -all -inline -not -exact $added_insts $inst]
  set added_nets [lsearch -all -inline -not -exact $added_nets $net]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [expr {[llength $unused] / 2}] unused gates taken out, [llength $added_insts] cells and [llength $added_nets] nets left"

# Places near the loads
# Each new cell is put at the mean of the pins it meets on frozen cells (its
# drivers and loads; new neighbours for cells that meet none), and the
# detailed placer finds it free sites with every frozen cell locked.

set added_names [dict create]
foreach inst $added_insts {
  dict set added_names [$inst getName] 1
}

proc mean_location {inst frozen_only} {
  global added_names
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      set frozen [expr {![dict exists $added_names [$neighbour getName]]}]
      if {$frozen_only && !$frozen} continue
      if {!$frozen && [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pass {1 2 3} {
  foreach inst $added_insts {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set location [mean_location $inst [expr {$pass == 1}]]
    if {[llength $location]} {
      $inst setLocation {*}$location
      $inst setOrient R0
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: no place found for [$inst getName]"
  }
}

# A cell that meets only one frozen pin lands on it, far from the rest of
# its logic: a few rounds of means over all neighbours, new ones included,
# pull each cell to the middle of what it joins.
for {set round 0} {$round < 10} {incr round} {
  foreach inst $added_insts {
    $inst setLocation {*}[mean_location $inst 0]
  }
}

# Clock: the nearest div2 leaf with room for one more register
# A leaf counts as div2 if the registers of the frozen scan chains that it
# clocks have the div2 gate as their clock, and it has room if it clocks
# fewer registers than the fullest div2 leaf.
set chain_file [open [env_list ECO_CHAINS_IN]]
set chain_header [gets $chain_file]
set chains [dict create]
set chain_clock [dict create]
while {[gets $chain_file line] >= 0} {
  lassign [split $line "\t"] chain position name clock
  dict lappend chains $chain $name
  dict set chain_clock $name $clock
}
close $chain_file

set div2_clock u_clocking.u_div2_gate.u_gate/GCLK
set leaves [dict create]
dict for {name clock} $chain_clock {
  if {$clock ne $div2_clock} continue
  set net [[$block findInst $name] findITerm CLK]
  set net [$net getNet]
  dict set leaves [$net getName] $net
}
set fullest 0
dict for {name net} $leaves {
  set fanout [expr {[llength [$net getITerms]] - 1}]
  if {$fanout > $fullest} {
    set fullest $fanout
  }
}
puts "eco: [dict size $leaves] div2 leaves, the fullest clocks $fullest registers"

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] u v
  return [expr {abs($x - $u) + abs($y - $v)}]
}

foreach inst $new_registers {
  set best {}
  set best_distance 0
  dict for {name net} $leaves {
    if {[llength [$net getITerms]] - 1 >= $fullest} continue
    set distance [distance $inst [driver_of $net]]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  connect $inst CLK $best
  puts [format "eco: %s clocked by %s, %.1f um from its buffer" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Scan: each new register goes into the nearest div2 chain, ahead of the
# register there that lies nearest; it takes that register's scan input and
# scan enable and feeds its scan input.
foreach inst $new_registers {
  set best {}
  set best_distance 0
  dict for {name clock} $chain_clock {
    if {$clock ne $div2_clock} continue
    set other [$block findInst $name]
    if {$other eq "NULL"} continue
    set distance [distance $inst $other]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  connect $inst SI [pin_net $best SI]
  connect $inst SE [pin_net $best SE]
  connect $best SI [pin_net $inst QN]
  set best_name [$best getName]
  dict for {chain names} $chains {
    set position [lsearch -exact $names $best_name]
    if {$position >= 0} {
      dict set chains $chain [linsert $names $position [$inst getName]]
      dict set chain_clock [$inst getName] $div2_clock
      puts "eco: [$inst getName] into chain $chain at position $position"
      break
    }
  }
}

set chain_file [open [file join $results scan_chains.tsv] w]
puts $chain_file $chain_header
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $chain_file "$chain\t$position\t$name\t[dict get $chain_clock $name]"
    incr position
  }
}
close $chain_file

# Supplies, then legal sites with the frozen cells held
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $added_names [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added_insts {
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at %.3f %.3f" [$inst getName] [master_of $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Routes of the touched nets, then the detailed routes
# M6 and above are frozen with the chip's floorplan, so every new net, and
# every touched net that has no wire above M5 yet, keeps to M5 and below.
# Lowering the routing layers of the whole design instead would route every
# net above M5 anew. A touched net that already runs above M5 keeps its
# layers, and the clock leaves that take a new register keep theirs: their
# new branches are short.
set eco_top_layer M5
proc upper_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}

proc keep_low {nets} {
  global min_routing_layer eco_top_layer
  if {[llength $nets]} {
    eco_keep_layers $min_routing_layer-$eco_top_layer [lmap net $nets { get_nets [$net getName] }]
  }
}

set low_nets $added_nets
set high_nets {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $added_nets $net] >= 0} continue
  if {[llength [upper_layers $net]]} {
    lappend high_nets $name
  } else {
    lappend low_nets $net
  }
}
keep_low $low_nets
puts "eco: [llength $low_nets] signal nets kept to $min_routing_layer-$eco_top_layer; touched nets that run above M5 already: $high_nets"
global_route -end_incremental -guide_file [file join $results eco.guide]
puts "eco: [dict size $touched_nets] nets touched"
detailed_route -output_drc [file join $results eco_drc.rpt] -verbose 1
save_stage eco_routed

# Repair of the ECO's own nets
# Every frozen cell is held (dont_touch), so a repair can only size the new
# cells and add buffers on the nets that the ECO touched: the frozen design
# met every limit before. The margins are the frozen flow's, 25 % on slew
# and load, 15 ps of hold. Hold is mended on the ECO's own ends alone,
# because a hold repair of the whole design pads every end of the frozen
# top that lies under the margin (2,012 cells in a first try).
set hold_margin 15.0

# One round: the edit runs (with the frozen cells held, if asked), its new
# cells find free sites, and their nets are routed on M5 and below
proc repair_round {name hold_frozen edit} {
  global block added_insts added_names results
  set frozen_insts {}
  foreach inst [$block getInsts] {
    if {$hold_frozen && ![dict exists $added_names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend frozen_insts $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  uplevel #0 $edit
  set new_insts {}
  set new_nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_insts $inst
      lappend added_insts $inst
      dict set added_names [$inst getName] 1
      lappend new_nets [[$inst findITerm Y] getNet]
    }
  }
  keep_low $new_nets
  puts "eco: $name added [llength $new_insts] cells"
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -guide_file [file join $results eco_$name.guide]
  detailed_route -output_drc [file join $results eco_${name}_drc.rpt] -verbose 1
  foreach inst $frozen_insts {
    $inst setDoNotTouch 0
  }
  check_placement -verbose
  return [llength $new_insts]
}

# Ends through the new cells below their margin: {scene delay slack pin}
proc eco_misses {} {
  global added_insts hold_margin rules
  extract_parasitics -for_timing -ext_model_file $rules
  set eco_pins [get_pins -of_objects [get_cells [lmap inst $added_insts { $inst getName }]]]
  set misses {}
  foreach {scene delay} {fast min shift_fast min slow max shift_slow max} {
    with_output_to_variable paths {report_checks -through $eco_pins -path_delay $delay -group_path_count 20 -format end -corner $scene}
    puts $paths
    foreach {line pin slack} [regexp -all -inline -line {^(\S+) .*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $paths] {
      if {$slack < 0 || ($delay eq "min" && $slack < $hold_margin)} {
        puts "eco: $scene $delay slack $slack ps at $pin"
        lappend misses [list $scene $delay $slack $pin]
      }
    }
  }
  return $misses
}

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_round repair 1 {repair_design -slew_margin 25 -cap_margin 25}

# Hold cells: a buffer ahead of each end that misses the margin, in at
# most two rounds; insert_buffer changes nothing else, so the frozen cells
# need no hold here
set hold_count 0
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach miss [eco_misses] {
    lassign $miss scene delay slack pin
    if {$delay ne "min"} {
      error "eco: $scene setup slack $slack ps at $pin"
    }
    dict set pins $pin 1
  }
  if {![dict size $pins]} break
  if {$round == 3} {
    error "eco: hold below $hold_margin ps after two rounds at [dict keys $pins]"
  }
  set edit {}
  foreach pin [dict keys $pins] {
    incr hold_count
    append edit "insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins \[get_pins {$pin}\] -buffer_name eco_hold$hold_count -net_name eco_hold${hold_count}_net\n"
  }
  repair_round hold$round 0 $edit
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco: [llength $added_insts] cells added in all, $hold_count of them hold cells"

# Fill, checks and the routed design, as the frozen flow finishes
set final_stage 10_final
source flow/common/finish.tcl
