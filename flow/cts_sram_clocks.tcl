# SRAM CLOCK PINS OFF THE TREE
# The SRAM clock pins are left out of the balanced tree: each is parked on a net of its own
# here and joined to the tree after it is built, ahead of its bank registers.
set block [ord::get_db_block]
set ::ubr_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    set clock_net [$clock_pin getNet]
    set parked [odb::dbNet_create $block "[$inst getName]_clock_parked"]
    $clock_pin disconnect
    $clock_pin connect $parked
    lappend ::ubr_sram_clocks [list [$inst getName] [$clock_net getName] [$parked getName]]
}
utl::info FLW 930 "parked the clock pins of [llength $::ubr_sram_clocks] SRAMs"

# TRUNK LAYERS
# The tree builder prices its trunk by the layers that clock routing will use.
source $::env(FASTROUTE_TCL)
