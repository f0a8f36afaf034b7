# REPAIR SETTINGS
# Stored in the database at the floorplan, so that every later repair keeps
# them. The cores have room (about half the cell area free after the tree),
# so repair may spend more area for period than the default 1.2% for 1%.
# Where the worst end stays missed, the other ends within reach are still
# closed.
set_opt_config -area_per_period 20 -close_reachable 1
