# port buffers and scan cells added since the grid was built
global_connect
