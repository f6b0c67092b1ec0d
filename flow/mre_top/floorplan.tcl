# Top floorplan

set block [ord::get_db_block]
set ::top_units [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::top_units)}
}
proc dbu {value} {
  expr {round($value * $::top_units)}
}

# Bar the flow's cells from the floorplan's own timing repair, which follows
# this hook and would take them otherwise
set_dont_use $::env(DONT_USE_CELLS)

# Swap the flops for scan flops before the crossbar's columns are sized.
# The swap makes new instances, which drops the exceptions on their pins,
# so read the constraints again.
source $::env(COMMON_FLOW)/scan_swap.tcl
read_sdc $::env(TOP_SDC_FILE)

# Die and margins
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set west_strip 6.0
set east_strip 6.0
set north_strip 8.0
set channel 4.0

# Slice outline from its abstract
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mre_slice"} {
    dict set slices [$inst getName] $inst
  }
}
if {[dict size $slices] != 8} {
  error "floorplan: found [dict size $slices] mre_slice instances, not 8"
}
set master [[dict get $slices u_slice0] getMaster]
set slice_width [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]

# Check that the die was sized from this slice: strips, two columns and the
# 60 um spine across, and north strip, four rows, channels and south strip
set spine 60.0
set south_strip 14.0
set planned_width [expr {$west_strip + $east_strip + 2 * $slice_width + $spine}]
set planned_height [expr {$north_strip + 4 * $slice_height + 3 * $channel + $south_strip}]
if {abs($die_width - $planned_width) > 0.001 || abs($die_height - $planned_height) > 0.001} {
  error [format "floorplan: die %.3f x %.3f does not fit a %.3f x %.3f slice, which needs %.3f x %.3f" \
    $die_width $die_height $slice_width $slice_height $planned_width $planned_height]
}

# Place the slices: west column 0 to 3 and east column 4 to 7, north to
# south, each with its bus pins towards the spine's centre
set west_x $west_strip
set east_x [expr {$die_width - $east_strip - $slice_width}]
set orientations {R0 R0 MX MX MY MY R180 R180}
for {set index 0} {$index < 8} {incr index} {
  set row [expr {$index % 4}]
  set x [expr {$index < 4 ? $west_x : $east_x}]
  set y [expr {$die_height - $north_strip - ($row + 1) * $slice_height - $row * $channel}]
  set name u_slice$index
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orientations $index]
  set inst [dict get $slices $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Report the spine, channels and south strip that the outline leaves
set spine_left [microns [[[dict get $slices u_slice0] getBBox] xMax]]
set spine_right [microns [[[dict get $slices u_slice4] getBBox] xMin]]
set south_measured [microns [[[dict get $slices u_slice3] getBBox] yMin]]
set channels {}
for {set row 0} {$row < 3} {incr row} {
  set upper [microns [[[dict get $slices u_slice$row] getBBox] yMin]]
  set lower [microns [[[dict get $slices u_slice[expr {$row + 1}]] getBBox] yMax]]
  lappend channels [format %.3f [expr {$upper - $lower}]]
}
puts [format "floorplan: die %.3f x %.3f, slice %.3f x %.3f, spine %.3f to %.3f (%.3f wide)" \
  $die_width $die_height $slice_width $slice_height $spine_left $spine_right [expr {$spine_right - $spine_left}]]
puts [format "floorplan: channels %s, south strip %.3f" $channels $south_measured]
foreach width $channels {
  if {$width > 10.0} {
    error "floorplan: a channel of $width um is over the 10 um allowed"
  }
}

# Route the buses and chains of the slices' inner edges on M5 to M7, as the
# bus plan has them: down the spine on M5 and M7, across it on M6. The
# clock and scan enable are left to their own trees.
set bus_nets {}
dict for {name inst} $slices {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[regexp {^(ing_|egr_|clk$|scan_en$)} [[$iterm getMTerm] getName]]} continue
    dict set bus_nets [$net getName] 1
  }
}
puts "floorplan: [dict size $bus_nets] slice bus nets for M5 to M7"

# Hand the nets to the layout tool's own layer setting, where it has one
set ::top_bus_nets [dict keys $bus_nets]
if {[info exists ::env(LAYOUT_BUS_ROUTING_TCL)]} {
  source $::env(LAYOUT_BUS_ROUTING_TCL)
}

# Process-monitor keep-out on the spine's axis, 187 um below the north edge:
# no cell, and no wire from M1 to M6
set axis [expr {$die_width / 2}]
set keepout_y [expr {$die_height - 187.0}]
set keepout [list [expr {$axis - 10}] [expr {$keepout_y - 10}] [expr {$axis + 10}] [expr {$keepout_y + 10}]]
create_blockage -region $keepout
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout {dbu $value}]
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# Cut the rows at the keep-out, so that tapcell caps the pieces on either
# side and puts no tap inside it. The cut is half a micron wider all round,
# because the rails stop short of the blockage.
lassign [lmap value $keepout {dbu $value}] keep_x1 keep_y1 keep_x2 keep_y2
set keep_x1 [expr {$keep_x1 - [dbu 0.5]}]
set keep_y1 [expr {$keep_y1 - [dbu 0.5]}]
set keep_x2 [expr {$keep_x2 + [dbu 0.5]}]
set keep_y2 [expr {$keep_y2 + [dbu 0.5]}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2 || [$box xMax] <= $keep_x1 || [$box xMin] >= $keep_x2} continue
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set left_sites [expr {($keep_x1 - $origin_x) / $site_dbu}]
  set right_x [expr {$origin_x + (($keep_x2 - $origin_x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set right_sites [expr {([$box xMax] - $right_x) / $site_dbu}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_dbu
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $site_dbu
  }
  incr cut
}
puts "floorplan: $cut rows cut at the keep-out"

# Crossbar columns at the spine's centre, between rows 1 and 2. Each column
# holds the input and output stations of four bits and the select logic
# between them: the bits of all eight input buses meet in the column that
# drives the same bits of all eight outputs, in bit order across the spine.
set bits_per_column 4
set columns [expr {128 / $bits_per_column}]
set crossbar_density 0.5
set centre_y [expr {([microns [[[dict get $slices u_slice1] getBBox] yMin]] \
  + [microns [[[dict get $slices u_slice2] getBBox] yMax]]) / 2}]

# Find each bit's stations by name
set stations {}
foreach inst [$block getInsts] {
  if {[regexp {^u_crossbar\.(in|out)_q\\?\[([0-9]+)\\?\]} [$inst getName] -> kind index]} {
    dict lappend stations [expr {$index % 128}] $inst
  }
}
if {[dict size $stations] != 128} {
  error "floorplan: found stations for [dict size $stations] crossbar bits, not 128"
}

# Walk back from each output station through the logic to the input
# stations, and keep the cells that serve one bit alone
proc fanin_cells {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend found [$driver getInst]
      }
    }
  }
  return $found
}
set owner {}
dict for {bit insts} $stations {
  set front {}
  foreach inst $insts {
    if {[string match "u_crossbar.out_q*" [$inst getName]]} {
      lappend front $inst
    }
  }
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach driver [fanin_cells $inst] {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $seen $driver]} continue
        dict set seen $driver 1
        dict lappend owner $driver $bit
        lappend next $driver
      }
    }
    set front $next
  }
}
set logic {}
set shared 0
dict for {inst bits} $owner {
  if {[llength [lsort -unique $bits]] == 1} {
    dict lappend logic [lindex $bits 0] $inst
  } else {
    incr shared
  }
}

# One fence per column, sized from its cells' area
set margin 1.0
set site_width 0.054
set row_height 0.27
set column_width [expr {floor(($spine_right - $spine_left - 2 * $margin) / $columns / $site_width) * $site_width}]
set first_x [expr {$axis - $columns * $column_width / 2}]
set column_area 0.0
for {set column 0} {$column < $columns} {incr column} {
  set area 0.0
  for {set bit [expr {$column * $bits_per_column}]} {$bit < ($column + 1) * $bits_per_column} {incr bit} {
    foreach inst [concat [dict get $stations $bit] [expr {[dict exists $logic $bit] ? [dict get $logic $bit] : {}}]] {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set column_area [expr {max($column_area, $area)}]
}
set column_height [expr {ceil($column_area / $crossbar_density / $column_width / $row_height / 2) * 2 * $row_height}]
set bottom [expr {floor(($centre_y - $column_height / 2) / $row_height) * $row_height}]
set top [expr {$bottom + $column_height}]
set members 0
for {set column 0} {$column < $columns} {incr column} {
  set left [expr {$first_x + $column * $column_width}]
  set region [odb::dbRegion_create $block crossbar_column$column]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu [expr {$left + $column_width}]] [dbu $top]
  set group [odb::dbGroup_create $region crossbar_column$column]
  for {set bit [expr {$column * $bits_per_column}]} {$bit < ($column + 1) * $bits_per_column} {incr bit} {
    foreach inst [concat [dict get $stations $bit] [expr {[dict exists $logic $bit] ? [dict get $logic $bit] : {}}]] {
      $group addInst $inst
      incr members
    }
  }
}
puts [format "floorplan: crossbar %d columns of %.3f x %.3f um from x %.3f, y %.3f to %.3f, %d cells, %d shared cells left free" \
  $columns $column_width $column_height $first_x $bottom $top $members $shared]

# Put the named registers in a region that other cells may share
proc region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "floorplan: no register for region $name"
  }
  puts [format "floorplan: region %s %.3f %.3f %.3f %.3f, %d registers" $name {*}$box $count]
}

# Arbiter south of the crossbar, with the unicast hold's centre station.
# Its grant register drives the select lines of every column.
set arbiter_height 8.1
region arbiter [list $first_x [expr {$bottom - $arbiter_height}] [expr {$first_x + $columns * $column_width}] $bottom] \
  {u_arbiter.* u_unicast.centre_q*}

# Unicast hold stations at the north end of the spine, under their pins
region unicast [list [expr {$axis - 10}] [expr {$die_height - 10.8}] [expr {$axis + 10}] [expr {$die_height - 0.54}]] \
  {u_unicast.north_q* u_unicast.sof_q*}
