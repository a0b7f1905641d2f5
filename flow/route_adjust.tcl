# Crowded Metal2 slows detailed routing most, so global routing leaves more of it free than of the layers above.
# With 0.65 on Metal2 and 0.5 on Metal3 the file and lane cluster overflowed after the tree by about 4,000 and did
# not converge; these values route it with none.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
# The lower channel's west mouth overflowed by 10 with 0.15 on Metal5 as well. Metal5 is a quarter used and the
# detailed router found it easy, so it keeps only 0.05 in reserve. A region adjustment cannot add capacity there: it
# only takes more away, and on Metal5 it wrapped the layer's resources to 9.3 million.
set_global_routing_layer_adjustment Metal5 0.05

