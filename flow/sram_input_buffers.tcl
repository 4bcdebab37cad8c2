# SRAM inputs driven from beside their pins
# Every SRAM input is reached over the top of its macro or down the gap between banks, about 900 um from its
# driver in the channel. Driven from there, 27 inputs were over the 1 ns slew limit at ss and 57 broke the
# antenna rule on their met4 run down the gap (release 1.0). Each input therefore gets a buffer of its own just
# outside the macro's halo, level with its pin, and each tied input a tie cell there, so that only a few
# microns of wire touch the pin. The net from the buffer to the pin is kept from repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

source $::env(RASTERIZER_ROOT)/flow/macro_pin_location.tcl

set buffers 0
set ties 0
set old_ties {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {clk0 clk1}} {
            continue
        }
        set driver [$net getFirstOutput]
        set name "[$inst getName]_[regsub -all {[][]} [[$iterm getMTerm] getName] _]"
        set name [regsub -all {_+$} $name ""]
        if {$driver ne "NULL" && [[$driver getInst] getMaster] eq $tie_master} {
            # A tie cell of its own, with the same output
            set cell [odb::dbInst_create $block $tie_master ${name}_tie]
            set output [[$driver getMTerm] getName]
            dict set old_ties [$driver getInst] 1
            incr ties
        } else {
            set cell [odb::dbInst_create $block $buffer_master ${name}_buffer]
            [$cell findITerm A] connect $net
            set output X
            incr buffers
        }
        lassign [beside_macro_pin $iterm [$cell getMaster]] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set pin_net [odb::dbNet_create $block ${name}_pin]
        $iterm disconnect
        $iterm connect $pin_net
        [$cell findITerm $output] connect $pin_net
        $pin_net setDoNotTouch 1
    }
}

# The RTL's tie cells that drove only SRAM pins
foreach inst [dict keys $old_ties] {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {!$loads} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                odb::dbNet_destroy [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
}
global_connect
puts "SRAM inputs: $buffers buffers and $ties tie cells beside their pins"
