# Layout picture from a DEF: openroad -exit picture.tcl, with the LEFs, the
# DEF and the picture named in PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and signal wires; the supply grid would cover them
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Names" "Misc/Instances/Blockages"} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {"Misc/Detailed view" true}
save_image -width 1200 {*}$options $::env(PICTURE_PNG)
