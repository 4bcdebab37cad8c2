# Location for a cell just outside a macro's 5 um halo, level with one of its pins, on the side nearest to it
proc beside_macro_pin {iterm master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set offset [expr {round(6.0 * $dbu)}]
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [macro_pin_side $iterm] {
    west {return [list [expr {[$macro xMin] - $offset - $width}] [expr {$y - $height / 2}]]}
    east {return [list [expr {[$macro xMax] + $offset}] [expr {$y - $height / 2}]]}
    south {return [list [expr {$x - $width / 2}] [expr {[$macro yMin] - $offset - $height}]]}
    north {return [list [expr {$x - $width / 2}] [expr {[$macro yMax] + $offset}]]}
  }
}

# The macro edge nearest to a pin: west, east, south or north
proc macro_pin_side {iterm} {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
    south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
