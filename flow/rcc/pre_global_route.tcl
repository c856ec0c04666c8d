# Top global routing setup

# Keep M2 and M3 lighter for the detailed router than the platform does. With
# 0.25 on M2 and 0.15 on M3, the first detailed routing pass of run K ended
# with 113,399 violations, most of them end-of-line keep-outs (26,874) and
# shorts (10,210) on M2 and metal spacing on M3 (9,899), and the route of
# run L took nine passes and 4 hours 57 minutes. The slice's route with
# those values stood at 6,363 violations, mostly the same kinds, after
# three passes and three hours; with 0.6 and 0.5 it routed clean in 1 hour
# 8 minutes (run rcc_slice-flow-7). At the top (run rcc-grt-m) the overflow
# that M2's adjustment leaves is horizontal, in the middle of the spine
# (x 225 to 275 um, y 100 to 225 um), and almost none is vertical, so M3
# keeps 0.5 and M2 keeps more of its tracks: with 0.6 on M2 the router's
# rounds against overflow stood at 10,620 after ten, with 0.5 at 1,852
# after fifteen and levelling off, and with 0.4 at 138 after fifteen and 80
# after twenty, still falling but not yet cleared. The horizontal room that
# M2 gives up comes back on M4 and M6, which take no adjustment: with 0.4 on
# M2 the route was clear after four rounds (21 minutes), and M4 and M6 stood
# at 49% and 50% of their tracks. With 0.05 on both it still had 214 gcells
# over after five rounds. The vertical layers above M3 keep 0.10.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

# Let global routing use M7 over the slices. With M7 as its top layer and M6
# blocked below by a slice, the router takes M7 over the slice as blocked
# too, and put the crossings to the north and south pins on the slice's M3
# and M5. Routing to M8 under a blockage of the whole die keeps every guide
# on M7 or below while M7 over the slices stays free. The blockage is
# removed again before the database is written.
set block [ord::get_db_block]
set die [$block getDieArea]
set ::rcc_m8_blockage [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
