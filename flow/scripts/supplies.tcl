# Repair and placement add buffers without supply connections
global_connect
