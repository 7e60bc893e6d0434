# Scan flops: every DFFHQN becomes the SDFH of the same drive and threshold
# The kit's SDFH has only QN, like DFFHQN, so the function is unchanged with
# SE low. The reset synchronizers use DFFASRHQN, which has no scan twin, and
# stay out. SE joins scan_en now and SI waits for the stitching.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# A new instance belongs to no region and has no hold against repair, so
# each scan flop takes both over from the flop it replaces (the top holds
# its TSI channel registers and divider flops in regions).
set swapped 0
set regrouped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.)$} $name -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }

  # Same name, nets, place, region and hold
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set keep [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setLocation {*}$location
  $scan_flop setOrient $orient
  $scan_flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_flop
    incr regrouped
  }
  if {$keep} {
    $scan_flop setDoNotTouch 1
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH, $regrouped of them back in their regions"

# What stays out: only the asynchronous-reset flops of the reset synchronizers
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $name]} {
    lappend kept "[$inst getName] ($name)"
  }
}
puts "scan_swap: [llength $kept] flops stay out: [join $kept {, }]"
foreach item $kept {
  if {![string match *DFFASRHQN* $item]} {
    error "scan_swap: a flop without a scan twin is left: $item"
  }
}

global_connect
