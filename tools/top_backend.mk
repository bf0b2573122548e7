# Tree and router options of the top's back end that OpenROAD does not have

# The tree builder's own bound on skew, and the router's bound on its time;
# the values are the flow's
export FLOW_TOP_SKEW_BOUND := -max_skew
export FLOW_TOP_ROUTE_TIME_LIMIT := -droute_time_limit

# Extraction that goes past shorts and opens and reports them, for a route
# that has not closed
export FLOW_TOP_EXTRACT_FAULTS := -allow_connection_faults
