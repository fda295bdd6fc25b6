# the tree builder's own options, appended to its command at the top's tree step
#
# the specification holds clock pins to 60 ps of slew at the typical corner;
# the tree is built at the slow corner, where the same edges are slower, and the
# routes that the centre band detours add to it (run top_route 13 read 63.6 ps
# at 24 pins of one leaf that the tree had built at 64.2 ps slow), so the leaves
# are bounded at 60 ps slow, of which the builder aims at four fifths
set tree_options {-max_sink_slew 60}
