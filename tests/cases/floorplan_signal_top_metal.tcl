# ---------------------------------------------------------------------------
# floorplan_signal_top_metal.tcl : signal routing allowed up to TopMetal1
# ---------------------------------------------------------------------------
# expect: routing_layers

set signal_layer_max TopMetal1
