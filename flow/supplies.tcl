# Cells added since the grid was built (port and repair buffers, clock tree,
# hold buffers) have open supply pins until they are connected here.
global_connect
