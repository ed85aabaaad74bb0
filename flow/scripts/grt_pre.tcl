# layer capacity for global routing
# the detailed router spends most of its iterations on end-of-line and spacing rules of M2 and M3, while M5 to M7
# stay nearly empty, so global routing keeps more of the low layers' tracks free and moves wires up
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
