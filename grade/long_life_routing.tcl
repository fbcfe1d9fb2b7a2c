# clock nets above the leaf buffers stay on M5 and M6 for the grade's wire-reliability rules
set_routing_layers -clock M5-M6
