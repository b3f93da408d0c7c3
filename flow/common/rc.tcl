source $::rc_tcl

# clock nets are routed on M5 and M6 by rule, so estimate them there
set_wire_rc -clock -layer M5
