# bicm after global placement

# Lift the partial blockage over the precoder region
# It has shaped the density of global placement. The detailed placer would read it as a hard blockage over the taps, and
# DEF cannot carry a blockage that is both soft and partial, so the region and its group keep the precoder in place from here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        puts "placement: partial blockage over the precoder region lifted"
    }
}
