# Supply pins of the cells that placement added, on the same rules as the grid
global_connect
