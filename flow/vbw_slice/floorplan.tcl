# Slice outline and spine bus stripes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area of the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Solve (w - 2m)(aspect w - 2m) = routed cell area / utilization for the die width w, the routed cell area being the
# scan netlist's grown by the share that the later stages add
set routed_area [expr {$cell_area * (1.0 + $utilization_route_growth)}]
set core_target [expr {$routed_area / $utilization}]
set a $aspect_ratio
set b [expr {-2.0 * $core_margin * (1.0 + $aspect_ratio)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Round the core up to whole sites and rows
set core_width [expr {ceil(($die_width - 2.0 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($aspect_ratio * $die_width - 2.0 * $core_margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
puts [format "Outline: cell area %.1f um2, %.1f um2 when routed, at %.0f%% needs a core of %.1f um2" $cell_area \
  $routed_area [expr {100 * $utilization}] $core_target]
puts [format "Outline: die %.3f x %.3f um (height:width %.3f), core %.3f x %.3f um inside a %.2f um margin" \
  $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height $core_margin]
puts [format "Outline: utilization %.1f%% of the core now, %.1f%% when routed" \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] [expr {100.0 * $routed_area / ($core_width * $core_height)}]]

# Create the rows and tracks
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Keep stripes of M6 free for the top's buses
# Each M6 supply pitch holds one stripe and one strap pair, a half pitch apart, so both are spread
# evenly over the height. A stripe is a third of the die height over the stripe count, rounded up
# to whole M6 tracks.
set stripes [expr {int(floor($core_height / $pdn_m6_pitch))}]
set stripe_start [expr {$core_margin + ($core_height - $stripes * $pdn_m6_pitch) / 2.0}]
set track_pitch [expr {[[[[ord::get_db] getTech] findLayer $keepout_layer] getPitchY] / double($dbu)}]
set stripe_height [expr {ceil($keepout_share * $die_height / $stripes / $track_pitch) * $track_pitch}]
for {set k 0} {$k < $stripes} {incr k} {
  set center [expr {$stripe_start + ($k + 0.25) * $pdn_m6_pitch}]
  set bottom [expr {round(($center - $stripe_height / 2.0) * $dbu) / double($dbu)}]
  set top [expr {round(($center + $stripe_height / 2.0) * $dbu) / double($dbu)}]
  create_obstruction -region [list 0 $bottom $die_width $top] -layer $keepout_layer
}
puts [format "Keep-outs: %d stripes of %.3f um on %s, %.1f%% of the die height" \
  $stripes $stripe_height $keepout_layer [expr {100.0 * $stripes * $stripe_height / $die_height}]]
