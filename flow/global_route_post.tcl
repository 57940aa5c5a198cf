# Cells that the repair after global routing adds have no supply nets until
# the global connection rules of the grid are applied again.
global_connect
