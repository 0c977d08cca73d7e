# Global placement

source flow/open.tcl
open_design build/flow/2_3_pdn.odb

# Spread the cells for wiring, without timing weights
global_placement -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Add the spare clusters on the placed design
source flow/spares.tcl

save_design 3_1_global_place
