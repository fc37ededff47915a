# ============================================================================
# route_layers_wire_on_topmetal.tcl : a signal wire drawn on TopMetal1
# ============================================================================

# Reads CHECK_ODB and writes CASE_ODB with one new signal net whose only
# wire is a 20 um segment on TopMetal1 in the core, which the route_layers
# check must report.

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set core  [$block getCoreArea]
set x     [expr {[$core xMin] + [$core dx] / 2}]
set y     [expr {[$core yMin] + [$core dy] / 2}]

set net [odb::dbNet_create $block case_wire_on_topmetal]
$net setSigType SIGNAL
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [ord::microns_to_dbu 20.0]}] $y
$encoder end

write_db $::env(CASE_ODB)
