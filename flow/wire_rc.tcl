# Wire values for the estimates: the platform's layers, with clock nets
# taken as M5, where the tree's trunks run (19 ohm/um against the 51 of the
# platform's clock default)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
