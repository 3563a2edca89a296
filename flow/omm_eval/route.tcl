# m4 to m7 carry no cell pins, so they keep 12% of their tracks in reserve
# rather than the platform's 25%, which m2 and m3 keep for pin access; the band
# overflowed on m2, m4 and m6 at the grouper while m5 and m7 were mostly free
foreach layer {M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.12
}
