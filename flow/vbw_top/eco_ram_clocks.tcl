# Counter SRAM clock buffers

# Each SRAM clock pin takes 25 fF, twice a whole leaf's registers, and the tree step hung it on the nearest register
# leaf. On the routed top those leaves reached up to 160 ps of clock slew at TT (limit 60 ps), and their registers were
# the latest port registers. Each SRAM clock pin therefore gets a buffer of its own beside it, fed from the input of its
# leaf's buffer, which arrives as the leaf's registers do. The ECO routes the design again after this step. A pin whose
# driver is already such a buffer stays as it is.
set block [ord::get_db_block]
set ram_buffer_master [[ord::get_db] findMaster $ram_clock_buffer]
if {$ram_buffer_master eq "NULL"} {
  error "eco: no cell $ram_clock_buffer"
}
set ram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  foreach pin $ram_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco: [$inst getName]/$pin is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: the clock net of [$inst getName]/$pin has no driver"
    }
    set leaf_driver [$driver getInst]
    if {[string match ram_clock_buffer_* [$leaf_driver getName]]} {
      continue
    }
    if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
      error "eco: [$inst getName]/$pin hangs on [$leaf_driver getName], not on a leaf buffer"
    }
    set feed [[$leaf_driver findITerm A] getNet]
    set index [incr ram_buffers]
    set buffer [odb::dbInst_create $block $ram_buffer_master "ram_clock_buffer_$index"]
    set buffered [odb::dbNet_create $block "ram_clock_$index"]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $buffered
    $iterm disconnect
    $iterm connect $buffered
    lassign [$iterm getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
  }
}
incr eco_pre_changes $ram_buffers
puts "ECO: $ram_buffers SRAM clock pins on buffers of their own"
