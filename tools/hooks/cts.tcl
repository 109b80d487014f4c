# The router's tree builder takes a limit on skew, which OpenROAD's does not.
lappend tree_options -max_skew $::tree_max_skew
