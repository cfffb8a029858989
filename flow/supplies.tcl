# Supplies of the cells that timing repair added since global placement
global_connect
