# Jericho-SCL eight-bank derivative, layout trial: the power grid of flow/pdn.tcl, then a soft placement
# blockage over the rows under each line bank macro, from the core's south edge to the macro, as wide as the
# macro and its halo, so that the pairs' pin channels stay open and global placement puts no cell in the
# strip under a macro. Soft, because the fixed tap cells there would break a hard one.

source $::env(SCL_PDN_BASE)

set block [ord::get_db_block]
set halo [expr {round(2.0 * [$block getDefUnits])}]
set core [$block getCoreArea]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$core yMin] [expr {[$box xMax] + $halo}] [$box yMin]]
  $blockage setSoft
  puts [format "Strip blockage: x %.3f to %.3f, y %.3f to %.3f" \
    [expr {([$box xMin] - $halo) / double([$block getDefUnits])}] [expr {([$box xMax] + $halo) / double([$block getDefUnits])}] \
    [expr {[$core yMin] / double([$block getDefUnits])}] [expr {[$box yMin] / double([$block getDefUnits])}]]
  incr count
}
if {$count != 8} {
  error "strip_blockage: $count line bank macros found, 8 wanted"
}
