# Fault: the lower payload macro moved up onto the upper one

read_db $::env(LAYOUT)
set payload {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend payload $inst }
}
set lower [lindex [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $payload] 0]
lassign [$lower getLocation] x y
$lower setPlacementStatus PLACED
$lower setLocation $x [expr {$y + 10000}]
$lower setPlacementStatus FIRM
write_db $::env(FAULTY)
