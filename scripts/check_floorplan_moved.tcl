# A copy of a database with its first macro moved two sites to the east
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
set site [[lindex [$block getRows] 0] getSite]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 2 * [$site getWidth]}] $y
$macro setPlacementStatus FIRM
puts "moved [$macro getName] from $x $y to [$macro getLocation]"

write_db $::env(FAULT_DB)
