# sign-off extracts once and scales the capacitance at each corner, so a corner's
# parasitics are the nominal file with its capacitance unit scaled alike
proc corner_spef {nominal scale corner_file} {
  set in [open $nominal r]
  set out [open $corner_file w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $out $line
  }
  if {[eof $in]} {
    error "$nominal has no C_UNIT line"
  }
  fcopy $in $out
  close $in
  close $out
}
