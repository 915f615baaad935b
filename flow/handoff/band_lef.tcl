# tclsh band_lef.tcl IN.lef OUT.lef PERIOD
# write_abstract_lef obstructs every occupied layer over the whole block,
# M6 included, which would hide the bands that the GPU's buses use. The
# block's M6 obstruction is therefore written again as the die less the
# bands: the lower two thirds of every band period, from the die's lower
# edge.
lassign $argv input output period

set file [open $input]
set lines [split [read $file] "\n"]
close $file

set size [lsearch -inline -regexp $lines {^\s*SIZE\s}]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $size -> width height]} {
  puts stderr "band_lef: no SIZE in $input"
  exit 1
}
set periods [expr {round($height / $period)}]
if {abs($periods * $period - $height) > 0.001} {
  puts stderr "band_lef: height $height um is not a whole number of $period um periods"
  exit 1
}

set output_lines {}
set in_obstruction 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\y} $line]} {
    set in_obstruction 1
    lappend output_lines $line "    LAYER M6 ;"
    for {set k 0} {$k < $periods} {incr k} {
      set low [format %.3f [expr {$k * $period}]]
      set high [format %.3f [expr {$k * $period + 2 * $period / 3.0}]]
      lappend output_lines "     RECT  0 $low $width $high ;"
    }
    continue
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer eq "M6"} {
      continue
    }
  } elseif {$in_obstruction && [regexp {^\s*END\y} $line]} {
    set in_obstruction 0
    set layer ""
  } elseif {$in_obstruction && $layer eq "M6"} {
    continue
  }
  lappend output_lines $line
}

set file [open $output w]
puts -nonewline $file [join $output_lines "\n"]
close $file
puts "band_lef: M6 obstructed in $periods periods of $period um, bands free, in $output"
