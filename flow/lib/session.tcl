source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and above, and the platform's clock wire
# (51 ohm/um) is the average of the thin layers.
set_wire_rc -clock -layer M5

source flow/lib/procs.tcl
source flow/$::env(DESIGN_NAME)/setup.tcl
