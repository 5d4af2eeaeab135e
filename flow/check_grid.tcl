# every supply pin on its net
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose} { error "$loose supply pins are unconnected" }

# each grid joined from its TopMetal1 pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# TopMetal2 belongs to the chip grid
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        error "[$net getName] has a shape on TopMetal2"
      }
    }
  }
}
