# ------------------------------------------------------------------------------
# capture_gate_test_low.sed  ties the tag hit gate's test enable low
# ------------------------------------------------------------------------------
# The gate then stays shut in capture whenever no hit is decided, while in
# functional mode its test enable is low anyway.
/\\u_core\.u_tag\.u_hit_gate\.u_icg /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
