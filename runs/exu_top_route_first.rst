First routes of exu_top
=======================

The top was placed on the routed partitions' views and failed global routing twice before it routed clean.

Crosstalk buffers at global route
---------------------------------

The first attempt repaired the design on global routes before its timing repair. The repair reported
5,949 nets into or over blocks as needing sharper edges, inserted 16,766 buffers in 13,646 nets, and the
global route then found 17% of the die over what detailed routing can fill, up to 549% near (67.3, 70.7)
um, and stopped::

    [INFO RSZ-0038] Inserted 16766 buffers in 13646 nets.
    [ERROR GRT-0232] Routing congestion too high.

The router's own messages of this run are quoted in ``tools/README.rst``.

The repair had buffered every net over a partition against crosstalk, which no limit asks for, and the buffers filled the channels.
The route stage now repairs only timing after global routing. Slew, capacitance and fanout are repaired at placement.

Tracks in the channel
---------------------

Without those buffers the first global route still stopped. 2,024 nets had to cross the edge of the area
from (83.8, 72.4) to (135.7, 83.8) um, where the router counted 1,766 tracks at the layer adjustments of
the time.

The channel under ``u_thread1`` carries the pins of two partitions and the buses of the two western ones.
The layer adjustments of the partitions (0.5 on M2 down to 0.2 on M7) held back a fifth to a half of every layer.
The top now keeps 0.2 on M2, 0.15 on M3 and M4 and 0.1 above, and the global route ended with an overflow of 115 on 3,039,895 track units.

Partition pins off the tracks
-----------------------------

Detailed routing then stopped at once::

    [ERROR DRT-0073] No access point for u_exec/ex_result[0] (exu_exec). 2138 pins have none

The partitions had been placed with ``place_macro -exact`` at the computed positions, which left their pins between tracks.
Without ``-exact`` they are moved onto the track grid by less than a track pitch, and the channels stay 10 um wide to within 0.1 um.
The detailed route then converged to 2 markers (end-of-line keep-out on M6 at the south edge of ``u_thread1``), which the ECO stage now takes up again.

==========================  ============  ===========  ===========
figure                      first         second       third
==========================  ============  ===========  ===========
buffers added at route      16,766        0            0
global route overflow       109,636       2024 nets    115
router markers              not reached   not reached  2
==========================  ============  ===========  ===========
