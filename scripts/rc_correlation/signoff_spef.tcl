# The sign-off recipe on its own, apart from extract.tcl: sign-off's cut resistances, the kit's
# rules, one extraction at nominal. run.sh scales it for the slow corner.
read_db $::env(RC_DB)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(RC_SPEF)
