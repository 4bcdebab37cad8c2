# Clock net guides on met3 and met4 for detailed routing

# Index of the global-routing cell that holds coordinate value on a grid given by its lines
proc clock_guide_index {lines value} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set index $i
    }
  }
  return $index
}

# Low and high edge of the cells from index first to index last; the last cell ends at the die edge
proc clock_guide_span {lines first last die_edge} {
  set low [lindex $lines [expr {min($first, $last)}]]
  set next [expr {max($first, $last) + 1}]
  set high [expr {$next < [llength $lines] ? [lindex $lines $next] : $die_edge}]
  return [list $low $high]
}

# A net's guides are replaced by a met3 run along its driver's row of global-routing cells over the span of its
# pins, a met4 drop at each pin's column to the pin's row, and a via stack from li1 to met3 at each pin. Returns
# the number of guides made.
proc clock_net_guides {net} {
  set block [$net getBlock]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  set die [$block getDieArea]

  # Each pin's cells: every global-routing cell that its shapes touch
  set pins {}
  set driver_row ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin [list [clock_guide_index $lines_x [$box xMin]] [clock_guide_index $lines_y [$box yMin]] \
                  [clock_guide_index $lines_x [$box xMax]] [clock_guide_index $lines_y [$box yMax]]]
    lappend pins $pin
    if {[$iterm isOutputSignal]} {
      set driver_row [lindex $pin 1]
    }
  }
  if {$driver_row eq ""} {
    error "clock guides: [$net getName] has no driving cell pin"
  }

  set guides {}
  set columns [lsort -integer [concat {*}[lmap pin $pins {list [lindex $pin 0] [lindex $pin 2]}]]]
  set first [lindex $columns 0]
  set last [lindex $columns end]
  if {$first < $last} {
    lappend guides [list met3 met3 $first $driver_row $last $driver_row]
  }
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    lappend guides [list li1 met1 $x0 $y0 $x1 $y1] [list met1 met2 $x0 $y0 $x1 $y1] [list met2 met3 $x0 $y0 $x1 $y1]
    if {$y0 <= $driver_row && $driver_row <= $y1} {
      lappend guides [list met3 met3 $x0 $y0 $x1 $y1]
    } else {
      set near [expr {$y0 > $driver_row ? $y0 : $y1}]
      lappend guides [list met3 met4 $x0 $y0 $x1 $y1] [list met4 met4 $x0 $driver_row $x0 $near] \
        [list met3 met4 $x0 $driver_row $x0 $driver_row]
    }
  }

  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1
    lassign [clock_guide_span $lines_x $x0 $x1 [$die xMax]] low_x high_x
    lassign [clock_guide_span $lines_y $y0 $y1 [$die yMax]] low_y high_y
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $low_x $low_y $high_x $high_y] 0
  }
  return [llength $guides]
}
