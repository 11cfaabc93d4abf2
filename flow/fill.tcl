# Fill and decap on the repaired database, and the final database
source flow/setup.tcl
read_db $::env(ODB)

# Each row segment takes fill of its neighbours' Vt implant, so every flavour's
# fillers and decaps are offered. They have no metal above the rails, so they go in
# after routing.
set fill_cells {}
foreach flavour $flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

write_db $::env(OUT)
