# Routing view of a block

# Copy the block's abstract without its obstructions
# The global router counts a block's obstructions per layer as a whole and then takes tracks from the layer above as
# well: over a slice it left 3 of 9 M6 tracks in a global cell of the keep-out stripes and none in M7 where M6 is
# obstructed. The parent draws the same rectangles as its own routing blockages, which both routers take shape by
# shape.
set block_lef $::env(BLOCK_LEF)
set route_lef $::env(ROUTE_LEF)
set channel [open $block_lef]
set text [read $channel]
close $channel
set count [regsub {\n  OBS\n.*?\n  END\n} $text "\n" text]
if {$count != 1} {
  error "route_view: $block_lef has $count obstruction sections, not one"
}
set channel [open $route_lef w]
puts -nonewline $channel $text
close $channel
puts "Routing view: wrote $route_lef without the obstructions of $block_lef"
