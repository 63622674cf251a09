# The router keeps a net on a range of layers only by set_net_routing, a
# command of its own. It does not apply set_routing_layers -clock to the
# nets above the leaves. The setting is kept in the database, and nets
# behind new buffers take it over.
set_net_routing -layers $trunk_layers [get_nets $trunk_net_names]
