Top placement, runs top-p1 to top-p4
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

Run top-p4 placed the top of commit 00782b0 against the slice's own views. A first attempt used views written from the placed slice, whose clock is one unbuffered net of 13,000 sinks, and the timing model put 3,452 ps of insertion delay inside every slice:

::

   u_merge/g_port[4].u_cmd_port/slice_ready -> u_slice4/cmd_ready
       macro clock tree delay -3452.3, library setup time -214.6, slack -2830.7

The views now come from the slice after its clock tree (run slice-c1, 402 ps of insertion at SS), and that attempt was stopped. With them the die is 719.28 by 359.64 um (twice the slice's height plus 48 um, at 2:1), the placed top has 59,273 cells at 23.3% SLVT, and the worst setup slack is -37.8 ps in func and bist (TNS -133.1 ps), on four endpoints of the ingress header skid buffer:

::

   u_ingress/u_header_skid/u_main_gate/gate/ENA   required 854.55  actual 892.38  slack -37.83
   u_ingress/u_header_skid/out_valid/D            required 903.80  actual 938.77  slack -34.97

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - WNS func (ps)
     - TNS func (ps)
   * - top-p3
     - trial abstract
     - -73.8
     - -2,649
   * - top-p4
     - slice-c1
     - -37.8
     - -133.1

Hold (-75.7 ps at ideal clocks) is left for the clock tree.

Not run: clock tree, routing, hold repair.
