# Usage: CW_CONGESTION_DB=x.odb CW_CONGESTION_REPORT=x.rpt openroad -no_init -exit placed_congestion.tcl
# Global routing on the placed top, in this session only, as the estimate of
# congestion before the tree is built. Global placement leaves some cells
# over the partitions' edges, where no track is free, so they are legalized
# first. The layer adjustments are the flow's.

read_db $::env(CW_CONGESTION_DB)
detailed_placement
check_placement
source [file join [file dirname [file normalize [info script]]] .. common global_route.tcl]
global_route -allow_congestion -verbose -congestion_report_file $::env(CW_CONGESTION_REPORT)
