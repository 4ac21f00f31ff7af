# Clock tree options of the place-and-route tool

# Bound the skew that the tree builder may spend on data paths, which it
# otherwise does without limit; 30 ps is the sign-off's bound on the
# registers of port paths.
lappend tree_options -max_skew 30
