# Placement picture of a database: openroad -no_init -exit scripts/layout_image.tcl, with ODB and PNG set
read_db $::env(ODB)
gui::show "source [file dirname [info script]]/layout_image_view.tcl" false
