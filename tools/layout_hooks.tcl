# laypnr's own options for the layout stages

# The tree builder spends skew on data paths unless -max_skew bounds it,
# and unbounded skew fails the port-skew check at sign-off.
proc clock_tree_options {max_skew} {
  list -max_skew $max_skew
}
