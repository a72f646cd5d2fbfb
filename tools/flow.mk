# clock trees
# The router's tree builder turns the latency set on the memory clock pins into skew (-latency_as_skew), aims at
# 55 ps at the register pins and gives half the levels a non-default rule.
export CTS_ARGS = -apply_ndr half -max_skew 40 -max_slew 55 -latency_as_skew
