# Full scan: every flop becomes its kit's scan twin

set block [ord::get_db_block]
set db [ord::get_db]

# Until the chains are stitched, each scan data input takes its own flop's output, a path that always meets timing.
# The scan enables are joined to scan_en through their own tree once the flops are placed.
set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} [$master getName] -> flop]} {
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master eq "NULL"} {
        lappend kept [$inst getName]
        continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [[$inst findITerm D] getNet]
    }
    [$scan_inst findITerm SCD] connect $output
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr replaced
}
puts "Scan replacement: $replaced flops replaced, [llength $kept] without a scan twin"
if {[llength $kept]} {
    utl::error FLW 921 "flops without a scan twin: [lrange $kept 0 9]"
}
