# Final database for other OpenROAD readers

# Read the views and the final DEF
# The layout tool's own database can't be read elsewhere, so the DEF is read again with the cell, pad
# and macro views and written as a database that carries them.
source flow/config.tcl
foreach lef $lefs {
    read_lef $lef
}
read_def $build/final.def
write_db $build/final_openroad.odb
puts "export: wrote $build/final_openroad.odb"
