# SETTINGS FROM MAKE
set patch $::env(PATCH_FILE)
set module $::env(PATCH_MODULE)
set mapped $::env(MAPPED_FILE)

set_thread_count 1

# SPARE TYPES ONLY
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use -quiet *
unset_dont_use $::env(SPARE_MASTERS)
set_port_buffer BUFx2_ASAP7_75t_R

# MAPPING
# One module a run, with no clock, so it is built for the fewest cells.
read_rtl -top $module $patch
synthesize -effort high -goal area
report_cell_usage
write_netlist $mapped
