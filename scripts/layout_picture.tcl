# ------------------------------------------------------------------
# layout_picture.tcl : picture of a placed or routed database
# ------------------------------------------------------------------
# Run with: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
# ODB names the database, PNG the picture and WIDTH its width in pixels
# (default 1400).

read_db $::env(ODB)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1400}]
save_image -width $width $::env(PNG)
