# Setup repair after legalization
# Detailed placement moves the cells that the first repair sized, and weak drivers on
# the long nets from the lane strips to the power unit's operand select then read up
# to 0.55 ns short at placement. A second setup repair on the legalized placement,
# with only its new and resized cells legalized again, takes that back before the tree.
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
