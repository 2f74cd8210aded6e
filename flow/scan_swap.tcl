# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

# Replace each plain flip-flop by its scan twin. The twin has two more pins, so
# the instance is made anew under the same name, on the same nets and place.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $master -> edge size]} continue
  set twin [$db findMaster SDF$edge$size]
  if {$twin eq "NULL"} {
    error "scan swap: $master has no scan twin SDF$edge$size"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]
  set region [$inst getRegion]
  set untouchable [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  if {$region ne "NULL" && $group eq "NULL"} {
    $region addInst $scan
  }
  $scan setDoNotTouch $untouchable
  incr swapped
}

# Tie every clock gate's test enable to scan_en. Synthesis ties the test
# enable of the gates it infers low, and those must open in shift too.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_en getName]} continue
  if {$net ne "NULL"} {
    $enable disconnect
  }
  $enable connect $scan_en
  incr retied
}

puts "scan swap: $swapped flip-flops now scan flip-flops, $retied clock gates moved onto scan_en"
