read_db $::env(VIEWS_DB)

# Cuts take the resistance, and each corner the capacitance scale, at which
# sign-off extracts the routed chip, so that these parasitics time as it did.
# The platform's rules describe one nominal corner.
set tech [ord::get_db_tech]
foreach {name ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
adjust_rc -cc_factor $::env(VIEWS_CAP_SCALE) -gndc_factor $::env(VIEWS_CAP_SCALE)

write_spef $::env(VIEWS_OUT)
