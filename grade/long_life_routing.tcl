# clock nets above the leaf buffers stay on M5 and M6 for the grade's wire-reliability rules
set clock_routing_layers M5-M6
set_routing_layers -clock $clock_routing_layers
