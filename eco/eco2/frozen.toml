# Lebrija-TSI ECO 2 sign-off: frozen start, goals and hand-off views

# Release 1.3's final database, of which only the metal and via masks up to
# Metal4 may change. make eco2-frozen writes the edit's clock sink, spare
# names and net count between the markers.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
# Exceptions and goals of the edit, written by flow/eco2_frozen.py from make eco2-changes
# End of the exceptions and goals of the edit

# A metal-only change resizes and moves no cell, fill included
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Hand-off views of release 1.4, built by make eco2-handoff and committed by make eco2-handoff-update
[[rebuilt]]
committed = "handoff/eco2/*.lef"
built = "build/eco2/handoff/*.lef"

[[rebuilt]]
committed = "handoff/eco2/*.lib"
built = "build/eco2/handoff/*.lib"

[[rebuilt]]
committed = "handoff/eco2/*.sdc"
built = "build/eco2/handoff/*.sdc"
