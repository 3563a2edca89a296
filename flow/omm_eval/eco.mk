# repair round on the routed top
# slew and load with a tenth of margin, as the slice's round; setup repair is
# bounded, since on top 37's wires it stalled at -130 ps in the grouper after
# 80 minutes; hold keeps 5 ps for the difference between the flow's extraction
# and sign-off's; the router gets as many rounds as the route stage
TOP_ECO_SETTINGS = ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
	ECO_SETUP_SLACK_MARGIN=0 ECO_REPAIR_TNS=50 ECO_SETUP_PASSES=20 \
	ECO_HOLD_SLACK_MARGIN=5 ECO_ROUTE_END_ITERATION=5
