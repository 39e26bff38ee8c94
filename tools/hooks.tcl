# The tree builder spends skew on timing unless bounded: 60 ps leaves 20 of the 80 ps allowed
# per domain for routing.
set cts_tool_options {-max_skew 60}
