# Through set_max_transition -clock_path the tree builder aims its leaves at no more than twice
# the libraries' pace (34.6 ps at the slow corner). Leaves at 45 ps stay well inside 60 ps at the
# typical corner, and the tree of r12 came out at 308 to 333 ps instead of 373 to 392 ps.
lappend tree_options -max_slew 45
