# laypnr's tree builder bounds skew and register pin slew only by its own
# options, and copies clock gates to the leaves only when asked
TREE_TOOL_ARGS = -max_skew $(CLOCK_SKEW_LIMIT) -max_sink_slew $(CLOCK_SINK_SLEW) -clone_clock_gates
