Runs 10 to 12: clock tree and routing of the quad
=================================================

Run 10 took the quad of session one, with the routed lane's views, through the clock tree to global
routing. The lane's abstract now blocks M1 to M6 over each lane, since the routed lane uses them all, so the
quad routes across a lane on M7 alone and from east to west only in the bands and channels. Global routing
gave up after seven rounds:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 80389 tracks on 24457 gcell edges
   [INFO GRT-9038] Overflow: 50519 tracks on 36013 gcell edges, 20548 edges short of tracks.
   [ERROR GRT-0116] Global routing finished with congestion.

Of the overflow, 30,203 tracks were horizontal and in the bands, and almost none elsewhere. Each SRAM is 42.0
um tall in a 45.36 um band and blocks M1 to M4, so a wire that crossed a band from east to west had M6 alone
over each of the four SRAM columns. The placement had also drifted to -651 ps in func22, with repair buffers
strung between the two edge channels along the band's rows.

Run 11 kept 12.96 um of rows above and below the SRAMs (bands of 70.20 um, a die of 146.232 x 427.680 um).
Placement came back to +70.4 ps and global routing to 22 tracks of overflow before repair and none after it.
Detailed routing then stopped at once: the lanes and SRAMs had been placed exactly at computed positions,
between tracks, and 3,104 block pins had no access point (DRT-0073). Run 12 lets ``place_macro`` put the
blocks on the tracks, which the outline now makes before it places them.

.. list-table::
   :header-rows: 1

   * - run
     - placement (ps)
     - clock tree (ps)
     - global route (ps)
     - overflow
     - detailed route
   * - 10
     - -651.1
     - -441.5 / hold -392.5
     - stopped
     - 50,519 tracks
     - not reached
   * - 11
     - +70.4
     - +36.9 / hold -12.1
     - +83.3 / hold +8.4
     - 0
     - DRT-0073
   * - 12
     - +62.3
     - -8.0 / hold +3.0
     - +37.0 / hold +11.1
     - 0
     - 0 markers, +53.4 / hold +10.2

Figures are func22 at the slow corner for setup and the fast corner for hold, as the flow reports them with
both corners loaded. Run 12 is ``make quad-final`` on 99c4854, 8 threads, about four minutes from the
floorplan to GDS.
