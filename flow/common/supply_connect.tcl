# Supply pins of cells added since the last stage
global_connect
