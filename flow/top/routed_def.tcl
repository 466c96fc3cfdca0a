# The routed top as DEF, for the extraction that the post-route ECO reads (flow/top/extract.tcl).
read_db $::env(TOP_RESULTS)/8_detail_route.odb
write_def $::env(TOP_RESULTS)/8_detail_route.def
