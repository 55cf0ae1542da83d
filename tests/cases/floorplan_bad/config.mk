export MAX_ROUTING_LAYER = M8
export PIN_ORDER = $(LEVEL_DIR)/pin_order.cfg
