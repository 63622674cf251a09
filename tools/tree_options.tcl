# Options of the router's own tree builder. By default it delays a whole
# tree to match a later one and spare hold cells, with stacked buffers at
# its root. The clock tree stage balances the trees by the sizes of their
# feeds instead, so that is turned off.
set tree_options {-no_tree_balance}
