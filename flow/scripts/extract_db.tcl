source $::env(FLOW_DIR)/scripts/common.tcl
# The ECO round's input database is extracted in a session of its own, and the round reads
# the SPEFs: extract_parasitics rewrites the wires that it reads, and a round that kept the
# wires of its untouched nets after extracting them in the same session stopped on them in
# detailed routing (route 8's database: DRT-1010, non-orthogonal wires, on nets the round
# had not changed; read from the database file, the same wires routed around).
load_corners $build/$::env(ECO_INPUT).odb
source $::env(FLOW_DIR)/scripts/extract.tcl
extract_like_signoff $build/$::env(ECO_NAME)_parasitics/before
