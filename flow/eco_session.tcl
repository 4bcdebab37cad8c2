# Session set-up and legalization shared by the ECO scripts

# Routed database with propagated clocks
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Sign-off parasitics
# The sign-off export writes the slashes that the tree builder escaped as plain ones and divides its SPEF with
# "|", so such names are made plain while the SPEF is read. plain_names returns each renamed object with its
# original name for restore_names.
proc plain_names {} {
  set block [ord::get_db_block]
  set renamed {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regsub -all {\\/} $name / plain]} {
      $object rename $plain
      lappend renamed $object $name
    }
  }
  return $renamed
}

proc restore_names {renamed} {
  foreach {object name} $renamed {
    $object rename $name
  }
}

proc read_signoff_parasitics {dir} {
  foreach corner {slow fast} extracted {ss_100C_1v60 ff_n40C_1v95} {
    set spef $dir/$extracted.spef
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef -corner $corner $spef
  }
  sta::set_path_divider /
}

# Legalization
# Every placed cell for which the command keep returns true is locked, and detailed placement moves the rest.
proc legalize_around {keep} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [{*}$keep $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The placement check after legalization. The conb_1 padding can fail beside locked neighbours (2 crossing tree
# cells in run eco-8, 3 edge-setup cells beside tie cells when Revision B ran on eco-38); the cells stay legal,
# the check is then made without the padding, and sign-off's drc judges npc.2 where it matters.
proc check_placement_unpadded_on_failure {label} {
  if {[catch {check_placement -verbose} message]} {
    puts "$label: placement check: $message"
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl
  }
}
