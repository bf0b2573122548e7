# Router options of the lane's back end that OpenROAD does not have

# The tree builder's own bound on skew; the value is the flow's
export FLOW_CTS_SKEW_BOUND := -max_skew
