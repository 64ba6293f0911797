# Slice covers of the power grid

# Remove the covers, which leaves the slices' own blockages
foreach obstruction $grid_keepouts {
  odb::dbObstruction_destroy $obstruction
}
puts "Grid keep-outs: removed [llength $grid_keepouts] slice covers"
