# =============================================================================
# fastroute.tcl  Global routing layers and capacity
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowding Metal2 slows detailed routing most, so it gives up the most
# capacity, and Metal3 next. All keep more than the 0.65, 0.50 and 0.15
# that suit a block of this size. The slices fill their rows to about 90%,
# the tap multipliers cross the compressor with sample and digit wires, and
# the supply via stacks under every TopMetal1 strap take a third of the
# vertical tracks of their gcells. With those figures a few gcells
# overflowed by a track, vertical ones until Metal2 came to 0.45 and
# horizontal ones until Metal3 came to 0.35 and Metal5 to 0.10. The
# detailed router stays fast on this design, so the spent reserve costs
# little. Every output of the 1,024 coefficient registers leaves the top
# of their tier for the readback logic packed above it, and there four
# gcells in a row stood a vertical track over at 0.45 after a small RTL
# change, so Metal2 keeps 0.40. The compressor's adder rows send their sums
# along Metal3 through the gcells under the TopMetal1 straps, where the
# via stacks of the rails take Metal3 tracks before the reserve does, and
# there one gcell stood a Metal3 track over at 0.35 after another small
# RTL change, so Metal3 keeps 0.30.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
