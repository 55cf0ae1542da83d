# Global route reserve by layer
# The platform keeps back a quarter of every layer. At the top the
# distribution strip carries every east-west wire on M2, M4 and M6, and
# with that reserve it overflowed while every edge over its capacity still
# had free tracks (runs T11, T12). The rest overflowed by one track an edge
# at the mouths of the bank channels, and by one track an edge still with
# a twentieth kept back above M3 (run T14). M2 keeps 15% for pin access;
# the layers above, which no cell pin uses, keep nothing back, and the
# detailed router finds their free tracks.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.0
