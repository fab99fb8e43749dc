# the platform gives M8 and M9 no resistance, which stops the supply analysis of the final report on the top's mesh;
# these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
