# ASAP7 settings of both levels, read by ORFS through each level's config.mk

export PLATFORM = asap7

# Flops and clock buffers come from the first Vt. Synthesis and repair mix in the other two.
export ASAP7_USE_VT = LVT RVT SLVT

# slow corner: SS, 0.63 V, 100 C
export CORNER = WC

# Plain flops are DFFHQN only, because each has a scan twin SDFH of the same drive and output
# polarity. DFFHQx4 and the other Vts' flops are barred, as are latches and the platform's own list.
# DFFASRHQN stays for the reset synchronizers' clear.
# The platform overwrites this variable, so make passes it on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL

# rows and layers
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
