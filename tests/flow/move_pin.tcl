# Bad input for check_floorplan: the placed design with reg_ack moved from the west edge to the north edge, and
# the westmost bank turned to face away from its neighbour
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm reg_ack] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {[$die xCenter] / 48 * 48 + 12}]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 192}] [expr {$x + 12}] [$die yMax]

set west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER) && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
    set west $inst
  }
}
$west setPlacementStatus PLACED
$west setOrient R0
write_def $::env(BAD_DEF)
