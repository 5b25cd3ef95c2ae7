# the platform's wire estimates set each via layer to a ten-thousandth of its resistance, and
# extraction reads the same field, so the cuts take the technology LEF's figure again before
# any extraction (sign-off extracts with the LEF's figures)
set tech [ord::get_db_tech]
set layer ""
set lef [open $::env(TECH_LEF) r]
while {[gets $lef line] >= 0} {
  regsub {#.*} $line "" line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set cut [$tech findLayer $layer]
    if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
      $cut setResistance $ohms
      puts "cut resistance: $layer $ohms ohm"
    }
  }
}
close $lef
