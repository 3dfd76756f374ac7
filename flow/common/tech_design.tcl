# DONT USE
set_dont_use $tech_dont_use

# WIRE RC
# The kit's estimate for clock wires (51 ohm/um) is replaced by M5, the layer
# that carries the partition's clock.
source $tech_rc_script
set_wire_rc -clock -layer M5
