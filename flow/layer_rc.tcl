# Sign-off extracts with the kit's nominal rules and takes their capacitance times 1.12 at the slow corner and 0.88
# at the fast one, and 20 ohm for each Via1 to Via4 cut. The platform's figures match the nominal extraction in
# total (run R5: 665 pF estimated at global route against 753 pF extracted at slow, a ratio of 1.13), so each corner
# scales them the same way, and repair works on the figures that sign-off judges.
set layer_cap {Metal1 1e-10 Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05}
set layer_res {Metal1 8.54576E-03 Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
set cap_scale {slow 1.12 typ 1.0 fast 0.88}
foreach corner $::env(CORNERS) {
  set scale [expr {[dict exists $cap_scale $corner] ? [dict get $cap_scale $corner] : 1.0}]
  dict for {layer cap} $layer_cap {
    set_layer_rc -corner $corner -layer $layer -resistance [dict get $layer_res $layer] \
      -capacitance [expr {$cap * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0E-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-3
}
