# cells added since the grid was built (port and repair buffers, scan output gates) join the supplies
global_connect
