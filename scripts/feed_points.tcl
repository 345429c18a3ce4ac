read_db $::env(TOP_DB)
set block [ord::get_db_block]
set slot [[$block findInst u_part0] getBBox]

# CUTS ON THE PARTITION STRAPS
# The centres of the top's M6 to M7 cuts over the upright slot u_part0, in the partition's own frame. The
# floorplan check holds every slot to the same pattern.
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$x <= [$slot xMin] || $x >= [$slot xMax] || $y <= [$slot yMin] || $y >= [$slot yMax]} {
        continue
      }
      lappend points [list [ord::dbu_to_microns [expr {$x - [$slot xMin]}]] \
        [ord::dbu_to_microns [expr {$y - [$slot yMin]}]]]
    }
  }
  if {[llength $points] == 0} {
    error "no M6 cuts of $net_name on u_part0"
  }
  set lines {}
  foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    lappend lines [format {  ["M6", %.3f, %.3f],} {*}$point]
  }
  puts "FEED $net_name [llength $points]"
  puts "sources.$net_name = \["
  puts [join $lines \n]
  puts "\]"
}
