# Wire values of the platform, with the clock on Metal4
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer Metal4
