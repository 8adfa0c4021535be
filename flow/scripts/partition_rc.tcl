# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is for thin layers, while the tree is routed on M4 and M5.
# M5's own figures give the tree builder and the repairs after it a truer insertion delay.
set_wire_rc -clock -layer M5
