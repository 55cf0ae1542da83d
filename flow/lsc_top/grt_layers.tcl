# Global route reserve by layer
# The platform keeps back a quarter of every layer. At the top the
# distribution strip carries every east-west wire on M2, M4 and M6, and
# with that reserve it overflowed while every edge over its capacity still
# had free tracks. M2 keeps the reserve for pin access; the layers above,
# which no cell pin uses, keep a tenth.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
