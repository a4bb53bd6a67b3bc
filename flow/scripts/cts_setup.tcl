source [file join [file dirname [info script]] common.tcl]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which is nearer M2 than the M5 and M6 that the
# router gives the tree's long nets. M5 (19 ohm/um) is taken so that the tree is not overbuilt.
set_wire_rc -clock -layer [required_setting CLOCK_WIRE_LAYER]

# SCHEDULED SINKS
source [file join [file dirname [info script]] skew_schedule.tcl]
detach_scheduled_sinks
