# The tree builder spends skew on timing unless bounded: 60 ps leaves 20 of the 80 ps allowed
# per domain for routing.
set cts_tool_options {-max_skew 60}

# Holds clock trunk nets to a layer range, such as {M5 M6}, in global and detailed routing.
proc trunk_routing {nets layers} {
  set_net_routing -layers [lindex $layers 0]-[lindex $layers end] $nets
}
