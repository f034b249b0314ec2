# =============================================================================
# global_route.tcl : routing layers and capacity before global routing
# =============================================================================

# Signals stay on met1 to met4 and the clock trunks on met3 and met4. Each
# layer keeps back a share of its tracks for detailed routing. The shares
# are low because the gaps between the macros carry their wires on the
# horizontal layers, where higher shares left hundreds of tracks over, and
# the center channel carries its vertical wires on met2 and met4 past the
# facing address pins of u_bank0 and u_bank3. met4 holds the grid's straps
# and no cell pins, so it keeps nothing back.
#
# The global router rounds each gcell's capacity down to whole tracks, of
# the 20, 15 and 10 that a gcell has on met1, met2 and met3, so a small
# share keeps back a whole track. Only met1 carries cell pins, and it
# keeps back 2 of its 20 tracks for pin access: the detailed router used
# only 4 to 13 of them at the mouth of the strip above u_bank1, where a
# share of 0.15 overflowed. met2 and met3 keep nothing back. The detailed
# router used all 10 met3 tracks on 35 gcell edges without a violation,
# and up to 13 of 15 met2 tracks in the west side channel below u_bank1,
# where a share of 0.05 overflowed.
set_routing_layers -signal met1-met4 -clock met3-met4

#        layer   share kept back
set adjustments {
         met1    0.10
         met2    0.00
         met3    0.00
         met4    0.00
}
foreach {layer share} $adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# A tie cell abutting some cells breaks the npc.2 spacing rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
