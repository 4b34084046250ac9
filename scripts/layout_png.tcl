# Picture of a placed or routed level: cells and macros, no wires
# usage: ITM_ODB=... ITM_PNG=... ITM_PNG_PIXELS=500 xvfb-run -a openroad -no_init -no_splash scripts/layout_png.tcl
read_db $::env(ITM_ODB)
gui::show "source [file join [file dirname [info script]] layout_png_view.tcl]" false
exit
