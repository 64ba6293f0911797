# Counter SRAM clock pins off the tree

# Take the SRAMs' clock pins off their nets, so that the tree builder clocks them with the registers
# and not on a tree of its own for macros, which arrives far apart from the registers'.
set block [ord::get_db_block]
set detached_ram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  foreach pin $ram_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/$pin is not connected"
    }
    lappend detached_ram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "CTS: took [llength $detached_ram_pins] SRAM clock pins off the tree"
