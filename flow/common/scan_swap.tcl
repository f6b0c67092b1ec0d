# Scan flop swap

# Replace every DFFHQNx1 by SDFHx1 of the same threshold. Both store the
# data inverted on QN, so the function stays. SE goes to scan_en, SI stays
# open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap: port scan_en has no net" }

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master -> threshold]} continue
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} { error "scan_swap: no SDFHx1_ASAP7_75t_$threshold" }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { error "scan_swap: [$inst getName] is still a plain flop" }
}
puts "scan_swap: $swapped flops swapped for SDFHx1"
