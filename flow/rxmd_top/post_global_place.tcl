# port and repair buffers have no supply connections yet
global_connect
