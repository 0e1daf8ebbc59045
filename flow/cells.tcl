# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops come in only by swap. Latches, falling-edge flops and asynchronous
# flops are kept out, so that the instantiated synchronizers are the only flops with an asynchronous reset.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
# SLVT buffers serve the clock trees alone, which free them while they are built.
set_dont_use {*_ASAP7_75t_SL}
