# kind: edit
# expect: macro band flush with the core
# the upper frontier FIFO moved down onto the lower one, without the gap
set block [ord::get_db_block]
set lower [$block findInst {g_frontier\[0\].u_ram.u_macro}]
set upper [$block findInst {g_frontier\[1\].u_ram.u_macro}]
lassign [$upper getLocation] x y
$upper setPlacementStatus PLACED
$upper setLocation $x [[$lower getBBox] yMax]
$upper setPlacementStatus FIRM
