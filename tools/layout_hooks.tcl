# laypnr's own options for the layout stages

# The tree builder spends skew on data paths unless -max_skew bounds it,
# and unbounded skew fails the port-skew check at sign-off.
proc clock_tree_options {max_skew} {
  list -max_skew $max_skew
}

# Wire estimates from the extraction rules
# With the platform's layer values, global routes put the ingress pin
# registers 15 ps past the mean clock arrival at the fast corner, where
# extraction put them 2 ps past it, and hold repair padded the stream inputs
# for the difference. With -flow the rules stay in force if the platform's
# wire settings are sourced again.
proc extraction_estimates {} {
  set_extraction_rules_file -flow $::platform_dir/rcx_patterns.rules
}
