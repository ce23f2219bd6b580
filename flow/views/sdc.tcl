read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_OUT)
