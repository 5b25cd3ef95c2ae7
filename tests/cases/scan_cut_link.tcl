# chain 7 loses the flop 500 places before its end, whose scan input
# goes to the next flop instead
set block [ord::get_db_block]

proc chain_driver {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_sdf} $master]} {
      return $inst
    }
    if {![regexp {_(buf|inv)_} $master]} {
      error "scan net [$net getName] is driven by $master"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set flop [chain_driver [[$block findBTerm "scan_out\[7\]"] getNet]]
for {set step 0} {$step < 500} {incr step} {
  set successor $flop
  set flop [chain_driver [[$flop findITerm SCD] getNet]]
}
set bypass [[$flop findITerm SCD] getNet]
[$successor findITerm SCD] disconnect
[$successor findITerm SCD] connect $bypass
puts "scan fault: [$flop getName] cut out of chain 7"
