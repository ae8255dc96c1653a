# Hand-off timing view and abstract

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Write one corner's model, in a session of its own, so that no other corner's delays enter it
write_timing_model -library_name ezhou_ldpc_$::env(CORNER) -cell_name ezhou_ldpc $::env(LIB)

# Write the abstract once, with the slow corner
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
