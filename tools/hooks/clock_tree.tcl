# ----------------------------------------------------------------------------
# clock_tree.tcl  Skew and slew bounds of the tree builder
# ----------------------------------------------------------------------------

# laypnr only: without a skew bound the tree builder spends skew on data
# paths, which the port budgets and the plane and table clocks cannot take.
lappend ::tree_options -max_skew $::clock_max_skew -max_slew $::clock_max_slew
