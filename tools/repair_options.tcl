# REPAIR AFTER PLACEMENT
# Without -few_cells the router's repair sizes every cell anew for slack and
# area before detailed routing, and where no path misses it mostly sizes
# down and swaps to LVT. After the clock tree it so gave back the slack that
# placement had won, by an amount that depended on how far placement had got.
# The tree stage therefore changes only the cells of paths under its margin.
# The global-route stage keeps the whole sizing, which also upsizes the long
# nets that global routes estimate too slow.
set ::repair_tree_args {-few_cells}
set ::repair_global_route_args {}
