# Port and repair buffers join the supplies by the grid's global connection rules
global_connect
