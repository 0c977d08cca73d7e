# Spare cluster missing between the fragment SRAMs

# Remove a cluster that only the free-area rule asks for, whose grid cell's
# centre lies inside u_fragment_0's halo
set cluster_name spare_1_5
source tests/cases/spares_cluster_missing.tcl
