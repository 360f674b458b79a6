r04: clock tree and global route
================================

Both levels went through the clock tree and global route at depth 4, the bank on to GDS.

The SRAM clock pins first hung directly on leaf buffers of the register tree. They came 25 to 73 ps
late (a 25 fF pin slows the leaf) and hold repair needed 3,259 buffers, 10.2% of the cell area.
With each SRAM on a buffer of its own, fed from the tree level that clocks it nearest its target,
the hold buffers fell to 1,143 (3.5%). The bank then routed with no router violation and met
setup by +20.9 ps and hold by +7.2 ps on extracted parasitics.

The top routed globally with 8,079 tracks over the router's planning margin, and on the global
routes it missed setup by 439 ps and hold by 159 ps. The map showed the cause: the router counts
3,520 nets that must leave the west leg against 3,740 tracks, each descriptor SRAM (33.6 um tall)
walls most of the 37.8 um core band on M2 to M4, and the queue manager packs at 40% local density
around two of them. The global-route repair added 40,082 buffers for edge rates on nets over the
banks and overflowed, so it stays off at the top. The top's clock, 535 to 574 ps at the tree,
spread to 585 to 839 ps once routed, because the registers behind one clock gate spread across the
die. Both are open: the floorplan of the band and strips, and the gated branches.
