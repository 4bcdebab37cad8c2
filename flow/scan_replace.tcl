# Full scan: every flop becomes its kit's scan twin, with the scan enable on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Until the chains are stitched, each scan data input takes its own flop's D net, which adds no timing path.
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
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [[$inst findITerm D] getNet]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr replaced
}
puts "Scan replacement: $replaced flops replaced, [llength $kept] without a scan twin"
if {[llength $kept]} {
    utl::error FLW 921 "flops without a scan twin: [lrange $kept 0 9]"
}
