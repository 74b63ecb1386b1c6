# Each net's Steiner length as the placement estimate builds it, written as a SPEF with
# 1 kohm and 1 pF per micron.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(IO_LIB_SLOW)
read_liberty $::env(OUT_DIR)/sram_slow.lib
read_db $::env(RC_DB)
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement -spef_file $::env(RC_SPEF)
