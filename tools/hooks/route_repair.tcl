# Routed repair

# laypnr's repair_timing sizes on estimated wires alone, so the repair on the extracted
# wires is its repair_routed_timing, which also routes each round again and takes back a
# round that loses.
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
                 -droute_end_iter $route_end_iteration -output_drc $report_dir/route_drc.rpt]
