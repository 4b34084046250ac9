# Picture of a routed level with its registers coloured by unit, no wires
# usage: ITM_ODB=... ITM_PNG=... ITM_PNG_PIXELS=700 xvfb-run -a openroad -no_init -no_splash scripts/layout_units_png.tcl
read_db $::env(ITM_ODB)
gui::show "source [file join [file dirname [info script]] layout_units_view.tcl]" false
exit
