# SUPPLIES
# Port buffers and repair cells added since the grid was built join VDD and VSS by the grid's connection rules.
global_connect
