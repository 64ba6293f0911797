# Slice region guides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Tell whether a name matches one of the patterns
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sort the instances into sample lanes, the pin-edge blocks and the rest, by instance path
set lane_members {}
set lane_area {}
set edge_members {}
set edge_area 0.0
set rest_members {}
set rest_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp "^$region_lane" $name -> lane]} {
    dict lappend lane_members $lane $inst
    dict set lane_area $lane [expr {[dict exists $lane_area $lane] ? [dict get $lane_area $lane] + $area : $area}]
  } elseif {[matches_any $region_edge $name]} {
    lappend edge_members $inst
    set edge_area [expr {$edge_area + $area}]
  } else {
    lappend rest_members $inst
    set rest_area [expr {$rest_area + $area}]
  }
}

# Stop unless every lane and every pin-edge block was found
if {[dict size $lane_members] != $region_lanes} {
  error "regions: found [dict size $lane_members] of $region_lanes sample lanes by $region_lane"
}
foreach pattern $region_edge {
  set found 0
  foreach inst $edge_members {
    if {[matches_any [list $pattern] [string map {\\ ""} [$inst getName]]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "regions: no instance matches $pattern"
  }
}

# Size the lane columns at the south edge and the pin-edge band at the north edge for the guide density
# The gaps between the columns stay outside every region, for cells that join no group.
set column_pitch [expr {floor($core_width / $region_lanes / $site_width) * $site_width}]
set column_width [expr {$column_pitch - $region_gap}]
set lane_area_max [tcl::mathfunc::max {*}[dict values $lane_area]]
set column_height [expr {ceil($lane_area_max / ($column_width * $region_density) / $row_height) * $row_height}]
set band_height [expr {ceil($edge_area / ($core_width * $region_edge_density) / $row_height) * $row_height}]
set middle_area [expr {$core_width * ($core_height - $band_height - $column_height)}]
set middle_density [expr {$rest_area / $middle_area}]
puts [format "Regions: %d lane columns of %.3f x %.3f um for up to %.1f um2 each" \
  $region_lanes $column_width $column_height $lane_area_max]
puts [format "Regions: pin-edge band of %.3f um for %.1f um2 of %s" $band_height $edge_area $region_edge]
puts [format "Regions: %.1f um2 of other cells in the middle %.1f um2 at %.0f%% density" $rest_area $middle_area [expr {100 * $middle_density}]]
if {$middle_density > $region_density_max} {
  error "regions: the other cells do not fit between the columns and the band"
}

# Create one region and group for each lane column, and one for the pin-edge band
proc make_region {name x1 y1 x2 y2 members} {
  global dbu region_type
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $region_type
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}
foreach lane [lsort -integer [dict keys $lane_members]] {
  set x [expr {$core_left + $lane * $column_pitch + $region_gap / 2.0}]
  make_region "lane_$lane" $x $core_bottom [expr {$x + $column_width}] [expr {$core_bottom + $column_height}] \
    [dict get $lane_members $lane]
}
set band_bottom [expr {$core_bottom + $core_height - $band_height}]
make_region pin_edge $core_left $band_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}] $edge_members

# Fence the other cells between the columns and the band
# Left free, the global placer lets them stray into the columns, and legalizing them out again
# moves them tens of microns.
make_region middle $core_left [expr {$core_bottom + $column_height}] [expr {$core_left + $core_width}] $band_bottom $rest_members
