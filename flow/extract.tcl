# Runs in OpenROAD itself, whose extractor the sign-off uses: the place-and-
# route tool's own read 9% more capacitance from the same rules and routes
# (26% more on the clock nets), and timed the clock 0.37 ns later.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
dict for {layer ohms} $::env(EXTRACT_CUTS) {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
foreach {spef rules} $::env(EXTRACT_RUNS) {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}
