# juliet_cpe parasitics of the detailed route, for the repair stage after it

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF.
source flow/common/stage.tcl
source flow/common/extraction.tcl
set_thread_count 6

read_db build/juliet_cpe/6_route.odb
extract_routed build/juliet_cpe/6_route.spef
