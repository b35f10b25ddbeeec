# ------------------------------------------------------------------
# layout_picture.tcl : picture of a placed or routed database
# ------------------------------------------------------------------
# Run with: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
# ODB names the database and PNG the picture.

read_db $::env(ODB)
save_image -width 1400 $::env(PNG)
