# Hand-off views of a routed rasterizer: a timing model for one corner, and with the slow corner also the
# abstract LEF, the netlist and the pin order. One corner a session, since with several loaded the fast model
# takes the slow corner's delays.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(VIEW_SRAM_LIB)
read_db $::env(VIEW_ODB)

# The sign-off export names the tree's nets with plain slashes and divides its SPEF with "|".
set block [ord::get_db_block]
foreach one [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$one getName] / plain]} {
    $one rename $plain
  }
}
set spef $::env(VIEW_SPEF_DIR)/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model's arcs start at the port, so the SDC's driving cell is replaced by an ideal edge.
set_input_transition 0.0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rasterizer_$corner $out/rasterizer_$corner.lib

if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers $out/rasterizer.lef
  write_verilog $out/rasterizer.v

  # Pin order: each port with its edge, layer and centre, west to east along the north and south edges and
  # north to south along the west and east edges
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edge [expr {$y >= [$die yMax] - $dbu ? "north" : $y <= [$die yMin] + $dbu ? "south" :
                        $x <= [$die xMin] + $dbu ? "west" : "east"}]
        set key [expr {$edge in {north south} ? $x : -$y}]
        lappend pins [list $edge $key [$port getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set file [open $out/rasterizer_pins.csv w]
  puts $file "port,edge,layer,x_um,y_um"
  foreach edge {north east south west} {
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge key name layer x y
      puts $file [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  close $file
}
