# Timing repair options of the place-and-route tool on a routed database

# Keep repair from moving cells that are already routed; it may still size
# them and add buffers.
lappend repair_options -skip_cell_moves
