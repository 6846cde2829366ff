# parasitics estimate and cells for repair
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The platform bars *xp* cells to ease routing; the hold buffers among
# them (HB*) are freed, since SRAM inputs need hold at every corner.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_*}
# Scan flops are placed by the flow's own swap, never by repair, but repair
# may size them, since an SDFHx1 on a wide compare drives too slowly.
unset_dont_use {SDFH*}
