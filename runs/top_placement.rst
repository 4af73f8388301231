Top placement, runs top-p1 to top-p3
====================================

The top was synthesized with the slices as black boxes and placed against a trial abstract of the slice (122.472 by 124.2 um, with the slice's pin plan), because the slice's own views did not exist yet. The die follows from the slice's height as a 2:1 rectangle (592.92 by 296.46 um for that abstract).

In run top-p1 the stock pin placer had moved every pin to the centres of the north and south edges, so every port path crossed the die (WNS -862.4 ps). The project's pin plan is now applied again just before global placement, because the place stage replaces the floorplan's pins. In run top-p2 the worst slack was -251 ps. A setup repair after detailed placement took run top-p3 to -73.8 ps with zero global-route overflow and 1.43 m of wire.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS func (ps)
     - TNS func (ps)
   * - top-p1
     - first placement
     - -862.4
     - -556,694
   * - top-p2
     - pin plan applied before global placement
     - -251.0
     - -86,157
   * - top-p3
     - setup repair after detailed placement
     - -73.8
     - -2,649

The remaining paths are structural in the RTL:

::

   npm_deposit  read_select[17] -> 32:1 payload buffer read -> byte rotator -> u_port/taken_data[181]
                971 ps after repair, 897 ps required
   npm_merge    token[2] -> select point g_rec_select[0] -> g_rec_select[1] -> u_rec_register_mid/out_data[1]
                971 ps before repair, slack -82.3 ps

The payload read is being moved a cycle ahead of the rotator into a prefetch register, and the merge token decoded one cycle early for each select point. The global route's zero overflow is optimistic, because the trial abstract blocks M1 to M5 only, and the real one blocks M1 to M6.

Channel tracks counted on run top-p2 (free after power, and the nets that cross each section):

.. list-table::
   :header-rows: 1

   * - Section
     - Width
     - Nets crossing
     - M2
     - M4
     - M6
   * - central channel
     - 12 um
     - 290 to 458
     - 275 of 311
     - 250 of 250
     - 158 of 188
   * - column channels
     - 7.7 um
     - 92 to 169
     - (vertical tracks M3 196 to 202 of 214, M5 143 to 148 of 160, M7 102 to 111 of 120)
     -
     -

Along the central channel 683 horizontal tracks are free on M2, M4 and M6, 408 of them on M4 and M6, against at most 458 crossing nets.

Not run: clock tree, routing, hold repair, placement against the real slice views.
