source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets above the leaves are routed on Metal4 and Metal5, which have about a quarter of
# the resistance that the platform gives clock wires, so estimates take Metal4's values
set_wire_rc -clock -layer Metal4
