# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set spare_dir $::env(SPARE_DIR)
file mkdir $spare_dir

# Write the placed cells and the boxes that take no spare
set out [open $spare_dir/cells.tsv w]
puts $out "name\tmaster\tx\ty\tflop"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%d" [$inst getName] [$master getName] $x $y [$master isSequential]]
}
close $out

set out [open $spare_dir/keepouts.txt w]
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach box [$region getBoundaries] {
    puts $out [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]]
}
close $out

# Plan the clusters
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($units)}}]
set command [list $::env(PYTHON) $::env(SPARE_PLAN) --cells $spare_dir/cells.tsv --keepouts $spare_dir/keepouts.txt \
               --core $core_box --grid $::env(SPARE_GRID) --extra $::env(SPARE_EXTRA) --mix $::env(SPARE_MIX) --out $spare_dir/plan.tsv]
if {[info exists ::env(SPARE_REGION)] && $::env(SPARE_REGION) ne ""} {
  lappend command --region $::env(SPARE_REGION)
}
puts [exec {*}$command]

# Create each cluster's cells in a block of four columns around its centre.
# Every input is tied low through the cluster's own tie cells, at most
# eight inputs each, and every output is left open. The gates and ties are
# dont_touch. The flops are not, because their clocks are connected to the
# nearest leaf once the tree is built (spare_clocks.tcl).
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_fanout 8
set column_pitch 1.5
set row_pitch 0.54
set created 0
set ties 0
set cluster_insts [dict create]
set kept {}

set plan [open $spare_dir/plan.tsv]
gets $plan
while {[gets $plan line] >= 0} {
  lassign [split $line \t] cluster x y name master_name kind
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  dict lappend cluster_insts $cluster $inst
  dict set centre $cluster [list $x $y]
  incr created
}
close $plan

dict for {cluster insts} $cluster_insts {
  lassign [dict get $centre $cluster] x y
  set rows [expr {int(ceil([llength $insts] / 4.0))}]
  set index 0
  set tie_net NULL
  set tie_loads $tie_fanout
  set tie_index 0
  foreach inst $insts {
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    set cell_x [expr {$x + ($column - 2) * $column_pitch}]
    set cell_y [expr {$y + ($row - $rows / 2.0) * $row_pitch}]
    $inst setLocation [expr {round($cell_x * $units)}] [expr {round($cell_y * $units)}]
    $inst setPlacementStatus PLACED
    incr index

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "CLK"} continue
      if {$tie_loads >= $tie_fanout} {
        set tie_name [format "spare_%02d_input_tie_%d" $cluster $tie_index]
        set tie [odb::dbInst_create $block $tie_master $tie_name]
        $tie setLocation [expr {round(($x + 2.5 * $column_pitch) * $units)}] \
          [expr {round(($y + ($tie_index - $rows / 2.0) * $row_pitch) * $units)}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block [format "spare_%02d_tied_%d" $cluster $tie_index]]
        [$tie findITerm L] connect $tie_net
        lappend kept $tie $tie_net
        set tie_loads 0
        incr tie_index
        incr ties
      }
      $iterm connect $tie_net
      incr tie_loads
    }
    if {![[$inst getMaster] isSequential]} {
      lappend kept $inst
    }
  }
}
foreach object $kept {
  $object setDoNotTouch 1
}
global_connect
puts "spares: $created spare cells in [dict size $cluster_insts] clusters, $ties input ties"
