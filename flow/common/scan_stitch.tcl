# Scan chain stitch by location

# Chain the scan flops in a serpentine through rows of 10 um, split the
# order into as many chains of equal length as there are scan_in bits, and
# join each from scan_in[k] to scan_out[k]. The chains invert at every
# flop (SI takes QN), which the test patterns allow for.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band [expr {10.0 * $micron}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $flops]]] { lindex $entry 3 }]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {$chains == 0 || [llength $order] < $chains} { error "scan_stitch: $chains chains for [llength $order] flops" }

# Give a port a net of its own, or take the one it has
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Free a scan output from the constant that the RTL ties it to
proc free_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
}

set total [llength $order]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set previous [port_net "scan_in\[$chain\]"]
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $order $index]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $qn connect $previous
    }
  }
  free_output "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts "scan_stitch: chain $chain has [expr {$last - $first + 1}] flops"
}
