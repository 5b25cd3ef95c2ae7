set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# the kit's TM2.bR: lines wider than 5 um keep 5 um from a neighbour that runs beside them for over 50 um
set wide 5.0
set space 5.0
set run 50.0

# TopMetal2 shapes of the supply nets and pins
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
    }
  }
}
set shapes [lsort -unique $shapes]
if {[llength $shapes] == 0} {
  puts "check_tm2_spacing: no TopMetal2 shapes in $::env(CHECK_DEF)"
  exit 1
}

# every pair with a wide member, side by side
set violations 0
set pairs 0
set closest ""
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] ax1 ay1 ax2 ay2 anet
  set a_wide [expr {min($ax2 - $ax1, $ay2 - $ay1) / $um > $wide}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] bx1 by1 bx2 by2 bnet
    set b_wide [expr {min($bx2 - $bx1, $by2 - $by1) / $um > $wide}]
    if {!$a_wide && !$b_wide} continue
    set gap_x [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
    set gap_y [expr {max($ay1, $by1) - min($ay2, $by2)}]
    if {$gap_x <= 0 && $gap_y <= 0} continue
    if {$gap_x > 0 && $gap_y > 0} continue
    if {$gap_x > 0} {
      set gap [expr {$gap_x / $um}]
      set parallel [expr {-$gap_y / $um}]
    } else {
      set gap [expr {$gap_y / $um}]
      set parallel [expr {-$gap_x / $um}]
    }
    if {$parallel <= $run} continue
    incr pairs
    if {$closest eq "" || $gap < $closest} {
      set closest $gap
    }
    if {$gap < $space} {
      incr violations
      if {$violations <= 20} {
        puts [format "TM2.bR: %s (%.2f %.2f %.2f %.2f) and %s (%.2f %.2f %.2f %.2f) are %.2f um apart over %.1f um" \
          $anet [expr {$ax1 / $um}] [expr {$ay1 / $um}] [expr {$ax2 / $um}] [expr {$ay2 / $um}] \
          $bnet [expr {$bx1 / $um}] [expr {$by1 / $um}] [expr {$bx2 / $um}] [expr {$by2 / $um}] $gap $parallel]
      }
    }
  }
}
puts [format "check_tm2_spacing: %d TopMetal2 shapes, %d parallel pairs with a wide line, closest %.2f um, %d under %.1f um" \
  $count $pairs [expr {$closest eq "" ? 0 : $closest}] $violations $space]
if {$violations > 0} {
  exit 1
}
