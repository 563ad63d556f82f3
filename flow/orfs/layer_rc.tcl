# ------------------------------------------------------------------
# layer_rc.tcl  wire parasitics for placement-stage estimates
# ------------------------------------------------------------------
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is
# routed on M4 and M5 at about 19, so clock estimates use M5.
set_wire_rc -clock -layer M5
