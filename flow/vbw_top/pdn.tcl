# Top power grid

# One domain for cells, SRAMs and slices
set_voltage_domain -name CORE -power VDD -ground VSS

# Cover the slices while the grid is built
# The slices are read without obstructions, and the M6 stripes that their blockages leave free are for the top's
# buses, so the core straps must not enter a slice. The covers go again after the grid (release_grid_keepouts.tcl).
set block [ord::get_db_block]
set grid_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict keys $block_obstruction_lefs]} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap halo $macro_halo {expr {round($halo * [$block getDbUnitsPerMicron])}}] halo_x halo_y
  foreach layer $pdn_block_keepout_layers {
    lappend grid_keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  foreach layer $pdn_block_cover_layers {
    lappend grid_keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Cell rails and the column straps
define_pdn_grid -name top -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid top -layer M1 -width $pdn_rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $pdn_rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid top -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset $pdn_m6_offset

# Straps over the whole top: M7 down to the slices, M8 and M9 up to the bumps
add_pdn_stripe -grid top -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_stripe -grid top -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing -pitch $pdn_m8_pitch -offset $pdn_m8_offset
add_pdn_stripe -grid top -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing -pitch $pdn_m9_pitch -offset $pdn_m9_offset

# Vias of the core grid
# The default via arrays above M5 break the cut spacing of the rule deck, so the cuts get a wider pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $pdn_v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $pdn_v7_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $pdn_v8_cut_pitch

# Join the slices' M6 supply pins to the M7 straps
define_pdn_grid -name slice -macro -cells vbw_slice -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $pdn_v6_cut_pitch

# Reach the SRAMs' M4 rails with dense M5 straps
define_pdn_grid -name ram -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid ram -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_ram_m5_pitch -offset $pdn_ram_m5_offset
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

