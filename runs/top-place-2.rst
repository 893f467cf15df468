top-place-2: placement against the tile's views
===============================================

With fences only on the port registers and repeaters, the top placed at SS
with a worst setup slack of +76.4 ps and 28,783 cells, and global routing
overflowed on 701 tracks. Two paths met only because the tile's view asks
for little setup at its pins:

* the row repeater reached the outer tiles about 560 ps after the clock,
  against the tile's input budget of 300 ps;
* tile results reached the egress's result slots about 470 ps after leaving
  the tile, against the tile's output budget of 420 ps.

The worst path was the egress arbiter at +76 ps. The egress keeps its own
copy of the trajectory IDs, so the ID lookup crossed no long wire (+124 ps on
its select side, +269 ps on the table side).

The RTL then gained a result repeater per row in the central channel, on the
spare fifth cycle of the result path, and a second copy of each row
repeater's registers, one for each side of the channel (top-place-3). The
16 top chains could not hold the top's flops at 300 each, so ``TOP_CHAINS``
rose.
