# SCAN FLOPS
# Each flop is replaced by its scan twin of the same drive and name, with the scan enable on
# SCE, because a master swap needs the same pins. The scan inputs stay open until the chains
# are stitched after the first placement. The swap runs before the power grid exists, because
# the stock scan command fails on this kit once it does.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} [[$inst getMaster] getName] -> flop]} {
        lappend flops $inst $flop
    }
}
foreach {inst flop} $flops {
    set name [$inst getName]
    $inst rename "${name}_unscanned"
    set scan_flop [odb::dbInst_create $block [$db findMaster sg13g2_s$flop] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$scan_flop findITerm SCE] connect $scan_enable
}
utl::info FLW 941 "scan: [expr {[llength $flops] / 2}] flops swapped to scan flops"
