Global route and the row channels
=================================

The first global route of the full-size layout (commit 0967753, with the
clock tree and routing stages in the work tree as commit 0161c36 took them in
but for the two changes below) overflowed at the mouths of the
memory row channels beside the west band. The first whole route left 357
tracks of overflow, and after the two rounds of repair on the routes, which
mend incrementally, 74 tracks over 292 gcell edges remained::

    [WARNING GRT-1288] Incremental routing left 7 tracks of overflow above the least that the routes held;
    292 gcell edges have more wires than free tracks, and the tightest area is near (372.6, 2428.8) um.

The congestion report put every overflowing edge in the first 150 um of a row
channel, at 21 to 25 horizontal tracks against a demand 3 higher, mostly in
the channel between macro rows 0 and 1 and the channel between rows 4 and 5.
Those mouths had few cells (128 in 150 x 60 um, mostly slew buffers), so the
demand is the wiring itself. Each row channel carries the buses of four
memory ports (two rows facing each other, two columns), about 250 nets, that
enter from the band.

Two changes went into the next run. The row channels widen from 60 to 74 um
(the row pitch goes from 69 to 71 steps of 6.9 um, so the top edges stay on
the routing grid), which adds two gcells, or about a quarter, to each mouth.
After the repair rounds the repaired netlist is routed again as a whole,
because incremental mending keeps the overflow of the first routes.

============================== ================ ================
Figure                          60 um channels   74 um channels
============================== ================ ================
Core (um)                       1,783 x 2,880    1,777 x 2,951
Overflow, first whole route     357 tracks       96 tracks
Overflow after repair           74 tracks        0 (whole route)
Setup slack, func ss            +0.240 ns        -0.014 ns
Hold slack, func ff             +0.104 ns        +0.058 ns
============================== ================ ================

Slack is on global-route estimates with the two modes' scenes. The one path
at -0.014 ns (into ``u_confirm.region_word[34]``) was left to the repair on
the routed database. Detailed routing then started with no overflow and ended
with no router DRC violation (run route_first). The core grows by 71 um in
height, which moves the aspect ratio from 1.62 to 1.66.
