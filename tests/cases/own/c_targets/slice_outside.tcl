# DXB-C's final top with slice 0 moved 1.08 um north, past the die's edge
read_db $::env(DATABASE)
set block [ord::get_db_block]
set slice [$block findInst u_slice0]
if {$slice eq "NULL"} {
  error "$::env(DATABASE) holds no u_slice0"
}

# The slices are locked, so the lock is lifted for the move and put back
set status [$slice getPlacementStatus]
$slice setPlacementStatus PLACED
lassign [$slice getLocation] x y
$slice setLocation $x [expr {$y + round(1.08 * [$block getDbUnitsPerMicron])}]
$slice setPlacementStatus $status
write_db $::env(OUTPUT)
