# The detailed placer treats a partial blockage as a hard one and fails
# (DPL-0036) on cells that global placement put inside the screens. Marked
# soft here, the screens have already shaped global placement and no longer
# stop legalisation.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        $blockage setSoft
    }
}
