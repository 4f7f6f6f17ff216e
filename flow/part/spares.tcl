# slc_part spare cells, made after global placement

# The grid covers the whole core. Tiles with no functional cell, and places
# over the SRAMs and their halos, get no cluster, so the clusters stand over
# the logic region, the pin field below the north edge among it.
source [file join $::env(SLC_ROOT) flow common spares.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
spare_create [list [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}
}]]
