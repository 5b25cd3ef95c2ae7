# the first two-input gate found behind the output register of out_cell_re[0]
# changes its function, for instance a nand into a nor
set block [ord::get_db_block]
set db [ord::get_db]
set swaps {
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nand2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_o21ai_1 sg13g2_a21oi_1
  sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_xnor2_1 sg13g2_xor2_1
  sg13g2_and2_1 sg13g2_or2_1 sg13g2_or2_1 sg13g2_and2_1
}

set net [[$block findBTerm "out_cell_re\[0\]"] getNet]
set changed 0
for {set step 0} {$step < 50 && !$changed} {incr step} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driving cell"
  }
  set master [[$driver getMaster] getName]
  if {[dict exists $swaps $master]} {
    $driver swapMaster [$db findMaster [dict get $swaps $master]]
    puts "scan fault: [$driver getName] changed from $master to [dict get $swaps $master]"
    set changed 1
    continue
  }
  set input [expr {[regexp {_sdf} $master] ? "D" : "A"}]
  if {[$driver findITerm $input] eq "NULL"} {
    set input A1
  }
  set net [[$driver findITerm $input] getNet]
}
if {!$changed} {
  error "no gate to change behind out_cell_re\[0\]"
}
