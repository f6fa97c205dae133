# The ECO revision's own layout settings, read after the flow's settings by its fix and finish stages,
# in the place that a speed grade's file takes, so that these figures replace those there.

# ECO FIX
# The releases keep 0.75 ns of functional setup at the slow corner in the ECO revision as in the base.
# The fix stage repairs the revision's paths under this margin on the extracted wires, with every cell
# of its stage held, so only new buffers mend them. The base's paths all keep more than this.
set eco_setup_margin 0.8
