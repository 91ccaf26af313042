# Misplaced macro
# Turn the first path-table macro upside down and move it into the west strip. The target check must fail on
# macro orientation, the north row and the west strip.
set macro [lindex [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match *g_path*u_path*u_macro [$inst getName]] ? $inst : [continue]}
}] 0]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation 2000 20000
