Runs
====

Each row is one run of the flow or the sign-off command. WNS and TNS are setup
at SS and hold is at FF, in ps. Overflow is global-routing overflow, DRC the
router's markers, and cells count every placed cell with taps, fill and scan.
Each run that decided something has its run record, named by its title in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - first synthesis, 12 tracks
     - working tree before b632076
     - pfl_tile
     - synthesis
     - +18 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 24,443
     - Team tools
   * - trial placement, 12 tracks
     - working tree before 3ee9fa5
     - pfl_tile
     - placement
     - +12.8
     - 0
     - +19
     - n/a
     - n/a
     - 26,951
     - Trial placement and the choice of NUM_TRACKS
   * - trial placement, 12 tracks
     - working tree before 3ee9fa5
     - pfl_top
     - placement
     - -66.0
     - -246.3
     - n/a
     - n/a
     - n/a
     - 55,245
     - Trial placement and the choice of NUM_TRACKS
   * - sizing, 13 tracks
     - 3ee9fa5
     - pfl_tile
     - placement
     - -35.7
     - -174.6
     - +19.1
     - n/a
     - n/a
     - 28,406
     - Trial placement and the choice of NUM_TRACKS
   * - sizing, 14 tracks
     - 3ee9fa5
     - pfl_tile
     - placement
     - +0.5
     - 0
     - +19.0
     - n/a
     - n/a
     - 30,133
     - Trial placement and the choice of NUM_TRACKS
   * - first routed pass
     - f87d1e2
     - pfl_tile
     - detailed route
     - +20.0
     - 0
     - +8.8
     - 0
     - 0
     - 52,200
     - First routed pass of both levels
   * - first routed pass
     - f87d1e2
     - pfl_top
     - detailed route
     - +7.7
     - 0
     - +5.7
     - 58
     - 0
     - 143,490
     - First routed pass of both levels
   * - sign-off slack, electrical, clocks
     - f87d1e2
     - pfl_tile
     - sign-off timing
     - +27.3
     - 0
     - +8.9
     - n/a
     - n/a
     - n/a
     - First routed pass of both levels
   * - sign-off slack, electrical
     - f87d1e2
     - pfl_top
     - sign-off timing
     - -4953.6 (shift)
     - -53,380 (shift)
     - +5.8
     - n/a
     - n/a
     - n/a
     - First routed pass of both levels
   * - sign-off slack, electrical, clocks
     - f87d1e2 layout, a87e3da constraints
     - pfl_top
     - sign-off timing
     - +5.2
     - 0
     - +5.8
     - n/a
     - n/a
     - n/a
     - First routed pass of both levels
   * - CI run, placement
     - ab1200f
     - pfl_tile
     - placement
     - +0.5
     - 0
     - +19.0
     - n/a
     - n/a
     - 30,133
     - First routed pass of both levels
   * - CI run, placement
     - ab1200f
     - pfl_top
     - placement
     - +0.1
     - 0
     - +25.3
     - n/a
     - n/a
     - 55,452
     - First routed pass of both levels
   * - CI run, detailed route
     - ab1200f
     - pfl_tile
     - detailed route
     - +20.0
     - 0
     - +8.8
     - 0
     - 0
     - 52,200
     - First routed pass of both levels
   * - CI run, detailed route
     - ab1200f
     - pfl_top
     - detailed route
     - +7.7
     - 0
     - +5.7
     - 58
     - 0
     - 143,490
     - First routed pass of both levels
   * - whole sign-off
     - 1101fb1
     - pfl_tile
     - sign-off
     - +27.3
     - 0
     - +8.9
     - 0
     - 0
     - 31,089
     - Whole sign-off of pfl_tile
   * - whole sign-off with --record, SIGNOFF PASS
     - 9630b38
     - pfl_tile
     - sign-off
     - +27.3
     - 0
     - +8.9
     - 0
     - 0
     - 31,089
     - Whole sign-off of pfl_tile
   * - route, registered write ports, scan entry flops placed by the flow
     - 7faebd0
     - pfl_top
     - detailed route
     - +6.9
     - 0
     - +2.7
     - 48
     - 0
     - 154,065
     - Whole sign-off of pfl_top
   * - whole sign-off 1, FAIL (six checks)
     - 7faebd0
     - pfl_top
     - sign-off
     - +16.4
     - 0
     - +1.6
     - n/a
     - DRC pass
     - 154,065
     - Whole sign-off of pfl_top
   * - route, scan entry registers in the RTL
     - 01dbb84
     - pfl_tile
     - detailed route
     - +20.0
     - 0
     - +8.8
     - 0
     - 0
     - 52,200
     - Label loop of the routed tile
   * - route, scan entry registers in the RTL
     - 01dbb84
     - pfl_top
     - detailed route
     - +3.9
     - 0
     - +7.0
     - 64
     - 0
     - 150,204
     - Whole sign-off of pfl_top
   * - sign-off 2, every check but DRC, FAIL (levels)
     - 01dbb84
     - pfl_top
     - sign-off
     - +7.0
     - 0
     - +7.6
     - n/a
     - not run
     - 150,204
     - Whole sign-off of pfl_top
   * - whole sign-off with --record, SIGNOFF PASS
     - 27472c7 (layout of 01dbb84)
     - pfl_tile
     - sign-off
     - +27.3
     - 0
     - +8.9
     - 0
     - DRC pass
     - 52,200
     - Whole sign-off of pfl_tile
   * - whole sign-off 3 with --record, SIGNOFF PASS
     - 27472c7 (layout of 01dbb84)
     - pfl_top
     - sign-off
     - +7.0
     - 0
     - +7.6
     - 64
     - DRC pass
     - 150,204
     - Whole sign-off of pfl_top
   * - synthesis with the two-stage input registers, tile as a black box
     - 9174bdc
     - pfl_top
     - synthesis
     - +5.0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 37,419
     - Input registers at the stream pins
   * - route, rebuilt for the label loop record
     - 913bcbd
     - pfl_tile
     - detailed route
     - +20.0
     - 0
     - +8.8
     - 0
     - 0
     - 52,200
     - Label loop of the routed tile
   * - route, label network's clock gates on one buffer
     - 76e649e
     - pfl_tile
     - detailed route
     - +18.6
     - 0
     - +10.0
     - 0
     - 0
     - 52,207
     - Label loop of the routed tile
   * - sign-off of slack, clocks and electrical, PARTIAL
     - 76e649e
     - pfl_tile
     - sign-off
     - +24.2
     - 0
     - +9.8
     - n/a
     - not run
     - 52,207
     - Label loop of the routed tile
   * - route, clock gates taken back
     - 2e9be39
     - pfl_tile
     - detailed route
     - +20.0
     - 0
     - +8.8
     - 0
     - 0
     - 52,200
     - Label loop of the routed tile
   * - global route, feeders held in regions (overflow attempt 1)
     - working tree after 0e2f210
     - pfl_top
     - global route
     - -12.2
     - -28.2
     - +5.9
     - 179
     - n/a
     - 81,697
     - Global-route overflow of pfl_top
   * - global route, feed stage held, chains restitched (attempt 2)
     - working tree after 0e2f210
     - pfl_top
     - global route
     - +32.5
     - 0
     - +6.9
     - 103
     - n/a
     - 74,350
     - Global-route overflow of pfl_top
   * - global route, input registers, chains restitched (attempt 3)
     - working tree after 0e2f210
     - pfl_top
     - global route
     - +21.2
     - 0
     - +7.4
     - 82
     - n/a
     - 76,964
     - Global-route overflow of pfl_top
   * - global route, input registers, chains as placed
     - working tree after 0e2f210
     - pfl_top
     - global route
     - +9.7
     - 0
     - +6.1
     - 58
     - n/a
     - 78,929
     - Global-route overflow of pfl_top
   * - route, full global route after repair (run 4)
     - a0b892d
     - pfl_top
     - detailed route
     - +39.8
     - 0
     - +7.4
     - 15
     - 0
     - 156,568
     - Global-route overflow of pfl_top
   * - global route, drain stages held (attempt 5)
     - working tree after a0b892d
     - pfl_top
     - global route
     - +19.5
     - 0
     - +6.9
     - 20
     - n/a
     - 75,404
     - Global-route overflow of pfl_top
   * - clean make signoff, flow
     - 6b86625
     - pfl_tile
     - detailed route
     - +19.7
     - 0
     - +8.6
     - 0
     - 0
     - 52,200
     - Cells of the top by the step that added them
   * - clean make signoff, flow
     - 6b86625
     - pfl_top
     - detailed route
     - +5.8
     - 0
     - +8.5
     - 26
     - 0
     - 156,302
     - Global-route overflow of pfl_top
   * - clean make signoff, whole sign-off, PASS
     - 6b86625
     - pfl_tile
     - sign-off
     - +26.8
     - 0
     - +8.5
     - 0
     - DRC pass
     - 52,200
     - Clean make signoff run
   * - clean make signoff, whole sign-off, PASS
     - 6b86625
     - pfl_top
     - sign-off
     - +8.9
     - 0
     - +8.1
     - 26
     - DRC pass
     - 156,302
     - Clean make signoff run
   * - release 1.0: the layout of the clean make signoff run
     - 6b86625
     - both
     - release
     - see above
     - 
     - 
     - 
     - 
     - 
     - Clean make signoff run
   * - release run of the tile, --release, PASS
     - 6b86625
     - pfl_tile
     - sign-off
     - +26.8
     - 0
     - +8.5
     - 0
     - DRC pass
     - 52,200
     - Clean make signoff run
   * - global route, even placement density (attempt 6)
     - 6b86625 with one setting changed
     - pfl_top
     - global route
     - +24.6
     - 0
     - +7.7
     - 17
     - n/a
     - 74,068
     - Global-route overflow of pfl_top
   * - global route, M5 straps of the two nets apart (attempt 7)
     - 6b86625 with two settings changed
     - pfl_top
     - global route
     - +7.2
     - 0
     - +7.5
     - 27
     - n/a
     - 74,272
     - Global-route overflow of pfl_top
   * - global route, rails fed from M3 straps (attempt 8)
     - 6b86625 with the grid changed
     - pfl_top
     - global route
     - +20.6
     - 0
     - +7.0
     - 10
     - n/a
     - 75,138
     - Global-route overflow of pfl_top
   * - global route, rail via stacks in every third strap column (attempt 9)
     - 6b86625 with two settings changed
     - pfl_top
     - global route
     - +17.8
     - 0
     - +7.9
     - 6
     - n/a
     - 74,971
     - Global-route overflow of pfl_top
   * - global route, attempt 9 with the channel corners kept free (attempt 10)
     - 6b86625 with three settings changed
     - pfl_top
     - global route
     - +31.0
     - 0
     - +6.9
     - 22
     - n/a
     - 73,652
     - Global-route overflow of pfl_top
   * - attempt 9 built in full, whole sign-off stopped at the drop (4.14%, FAIL)
     - 986aefc with two settings set
     - pfl_top
     - detailed route
     - +25.8
     - 0
     - +9.0
     - 6
     - 0
     - 155,456
     - Global-route overflow of pfl_top
   * - attempt 11 built in full, drop, flat timing and targets only
     - 635eacf with three settings set
     - pfl_top
     - detailed route
     - +23.7
     - 0
     - +7.2
     - 10
     - 0
     - 154,768
     - Global-route overflow of pfl_top
   * - release run of the top, --release, PASS
     - 6b86625
     - pfl_top
     - sign-off
     - +8.9
     - 0
     - +8.1
     - 26
     - DRC pass
     - 156,302
     - Clean make signoff run
