# One site to the right
set inst [[ord::get_db_block] findInst _22511_]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
