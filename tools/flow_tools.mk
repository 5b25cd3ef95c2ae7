# place and route
FLOW_PNR := /usr/local/bin/laypnr
FLOW_TOOL_VARS := OPENROAD_EXE=$(FLOW_PNR)

# clock tree: the builder spends skew on data paths unless bounded, and the port
# registers and the srams must stay near the mean arrival
# its bound covers a reserve for routing that it may overrun: 0.3 ns gave a tree of 327 ps
FLOW_TOOL_VARS += CTS_ARGS="-sink_clustering_size 8 -max_skew 0.2"
