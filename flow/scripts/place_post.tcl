# Supply pins of the repair and port buffers added since the grid was built
global_connect
