# Diagnostic, not a check: SRAM inputs over the antenna ratio, judged again with the diffusion that their net
# carries. Sign-off judges antennas with OpenROAD's check_antennas. An SRAM input is a met4 pin, so its gate
# joins the net's wiring only when met4 is etched. For many SRAM inputs check_antennas counts no diffusion on
# met4 (the required side-area ratio stays at the PWL's zero-diffusion value, 400), however many diodes the
# net carries (51 on one net in run route-8e); for others it does. This script lists every SRAM gate finding
# with the sum of ANTENNADIFFAREA over the net's pins (driver outputs and diode_2 cells) and the ratio that
# the layer's ANTENNADIFFSIDEAREARATIO or ANTENNADIFFAREARATIO in the technology LEF allows with it. It does
# not establish whether the layout joins each met4 piece to that diffusion below met4, so it passes nothing.
#
# Inputs: CHECK_ODB (the routed database), CHECK_TECH_LEF and CHECK_CELL_LEF (the platform's technology and
# cell LEFs), CHECK_WORK.
# Writes CHECK_WORK/sram_antennas.txt; stops with an error on any report line it cannot place.

set work $::env(CHECK_WORK)
file mkdir $work
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set report $work/antenna.rpt
check_antennas -report_file $report

# PWL tables from the technology LEF, by layer: side-area tables for metals, area tables for cuts
proc read_pwl {lef} {
  set tables {}
  set layer ""
  foreach line [split [exec cat $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*(ANTENNADIFFSIDEAREARATIO|ANTENNADIFFAREARATIO)\s+PWL\s+\((.*)\)\s*;} $line -> kind body]} {
      set points {}
      foreach {-> d r} [regexp -all -inline {\(\s*([-0-9.eE]+)\s+([-0-9.eE]+)\s*\)} $body] {
        lappend points [list $d $r]
      }
      dict set tables $layer $kind $points
    }
  }
  return $tables
}
proc pwl {points x} {
  lassign [lindex $points 0] x0 y0
  if {$x <= $x0} {
    return $y0
  }
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    if {$x <= $x1} {
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
    }
    set x0 $x1
    set y0 $y1
  }
  return $y0
}
set tables [read_pwl $::env(CHECK_TECH_LEF)]
if {![dict size $tables]} {
  puts "ERROR: no ANTENNADIFF tables read from $::env(CHECK_TECH_LEF)"
  exit 1
}

# ANTENNADIFFAREA of each cell pin, from the cell LEF
proc read_diffusion {lef} {
  set areas {}
  set macro ""
  set pin ""
  foreach line [split [exec cat $lef] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*ANTENNADIFFAREA\s+([-0-9.eE]+)} $line -> area]} {
      dict set areas $macro/$pin [expr {[dict exists $areas $macro/$pin] ? [dict get $areas $macro/$pin] + $area : $area}]
    }
  }
  return $areas
}
set diffusion_areas [read_diffusion $::env(CHECK_CELL_LEF)]
if {![dict exists $diffusion_areas sky130_fd_sc_hd__diode_2/DIODE]} {
  puts "ERROR: no ANTENNADIFFAREA for the diode_2 cell read from $::env(CHECK_CELL_LEF)"
  exit 1
}

# Diffusion area that a net carries: ANTENNADIFFAREA of every pin on it
proc net_diffusion {net} {
  set total 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::diffusion_areas $key]} {
      set total [expr {$total + [dict get $::diffusion_areas $key]}]
    }
  }
  return $total
}

# The report: Net, Pin (master), Layer, then ratio lines in pairs (value, required with its kind)
set findings {}
set net ""
set pin ""
set master ""
set layer ""
set value ""
set unplaced 0
foreach line [split [exec cat $report] "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    continue
  } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    continue
  } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    continue
  } elseif {[regexp {^\s+(Partial|Cumulative) area ratio:\s+([-0-9.]+)} $line -> kind value]} {
    continue
  } elseif {[regexp {^\s+Required ratio:\s+([-0-9.]+)\s+\(([A-Za-z ]+)\)(\s+\(VIOLATED\))?} $line -> required what violated]} {
    if {$violated ne "" && [string match sky130_sram_* $master]} {
      lappend findings [list $net $pin $layer $what $value $required]
    }
    continue
  } elseif {[string trim $line] eq "" || [regexp {^\s*$} $line]} {
    continue
  }
  incr unplaced
  puts "unparsed: $line"
}
if {$unplaced} {
  puts "ERROR: $unplaced report lines not understood"
  exit 1
}

set failed 0
set passed 0
set out [open $work/sram_antennas.txt w]
puts $out "net\tpin\tlayer\tratio\tvalue\tsign-off_required\tnet_diffusion_um2\trequired_with_diffusion\twith_diffusion"
foreach finding $findings {
  lassign $finding name pin layer what value required
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    puts "ERROR: net $name of the report is not in the database"
    exit 1
  }
  set kind [expr {[string match *Side* $what] ? "ANTENNADIFFSIDEAREARATIO" : "ANTENNADIFFAREARATIO"}]
  if {![dict exists $tables $layer $kind]} {
    puts "ERROR: no $kind for $layer in the technology LEF ($name, $what)"
    exit 1
  }
  set diffusion [net_diffusion $db_net]
  set limit [pwl [dict get $tables $layer $kind] $diffusion]
  set verdict [expr {$value <= $limit ? "within" : "over"}]
  if {$verdict eq "within"} {
    incr passed
  } else {
    incr failed
  }
  puts $out [join [list $name $pin $layer $what $value $required [format %.4f $diffusion] [format %.1f $limit] $verdict] \t]
}
close $out
puts "SRAM gate antenna findings: [llength $findings]; with the net's diffusion counted $passed would meet the ratio and $failed would not ($work/sram_antennas.txt)"
