# the flops 300 places before the ends of chains 3 and 4 exchange their scan inputs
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

proc flop_before_end {chain places} {
  set flop [chain_driver [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]]
  for {set step 0} {$step < $places} {incr step} {
    set flop [chain_driver [[$flop findITerm SCD] getNet]]
  }
  return $flop
}

set flop_3 [flop_before_end 3 300]
set flop_4 [flop_before_end 4 300]
set net_3 [[$flop_3 findITerm SCD] getNet]
set net_4 [[$flop_4 findITerm SCD] getNet]
[$flop_3 findITerm SCD] disconnect
[$flop_4 findITerm SCD] disconnect
[$flop_3 findITerm SCD] connect $net_4
[$flop_4 findITerm SCD] connect $net_3
puts "scan fault: [$flop_3 getName] and [$flop_4 getName] exchange their scan inputs"
