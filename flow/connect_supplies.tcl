# Buffers, gates and scan cells added since the power grid are joined to VDD and VSS by the grid's own rules.
global_connect
