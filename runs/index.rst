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
   * - global route, run 12: run 11's grid (every third column), placement density at the utilization, units started over their pairs, the drain stages in both bands
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +16.9
     - 0
     - n/a
     - 10
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 13: as 12, readers and drain stages started over the output pair alone
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +4.8
     - 0
     - n/a
     - 159
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 14: as 12, drain stages and feed stage in the lower band
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +28.7
     - 0
     - n/a
     - 5
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 15: as 14, band rails fed in every fourth column
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +22.1
     - 0
     - n/a
     - 2
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 16: as 15, feed stage in the upper band
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +16.6
     - 0
     - n/a
     - 8
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 17: as 15, feed stage in both bands
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +15.8
     - 0
     - n/a
     - 8
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 18: as 15, feeds at the centre of each SRAM channel and at each pair boundary (25 columns)
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +23.6
     - 0
     - n/a
     - 7
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 19: as 15, feeds at the channel centres alone (14 columns)
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +1.2
     - 0
     - n/a
     - 3
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 20: as 15, every fifth column
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +14.9
     - 0
     - n/a
     - 7
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 21: as 15, every sixth column
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +13.0
     - 0
     - n/a
     - 2
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 22: as 15, a test_mode trunk (the scan_en trunk was skipped, since its net was already buffered at that step)
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +34.4
     - 0
     - n/a
     - 9
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 23: as 15, the track halves of the stream registers in the upper band and the calo halves in the lower band
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +23.0
     - 0
     - n/a
     - 10
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 24: as 15, routability-driven placement
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +8.8
     - 0
     - n/a
     - 1
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 25: as 15, scan_en and test_mode trunks
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +29.7
     - 0
     - n/a
     - 6
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 26: as 25, VDD and VSS feed columns two straps apart
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +32.9
     - 0
     - n/a
     - 3
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 27: as 25, routability-driven placement
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +13.7
     - 0
     - n/a
     - 15
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 28: as 26, routability-driven placement
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +24.0
     - 0
     - n/a
     - 2
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 29: as 25, every sixth column
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +22.5
     - 0
     - n/a
     - 5
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 30: as 26, SRAM row one grid step (2.16 um) higher, for a taller lower band
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +20.7
     - 0
     - n/a
     - 5
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 31: as 28, SRAM row 2.16 um higher
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +33.7
     - 0
     - n/a
     - 10
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 32: as 26, SRAM row 4.32 um higher
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +20.1
     - 0
     - n/a
     - 4
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 33: as 25, SRAM row 2.16 um higher
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +26.4
     - 0
     - n/a
     - 11
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 34: as 28, M6 straps 0.16 um wide in place of 0.288 um
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +12.1
     - 0
     - n/a
     - 5
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 35: as 26, M6 straps 0.16 um wide
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +23.5
     - 0
     - n/a
     - 11
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 36: as 28, the drain stages of columns 1 and 3 in the upper band
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +15.9
     - 0
     - n/a
     - 2
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 37: as 28, the drain stage of column 2 in the upper band
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +21.2
     - 0
     - n/a
     - 3
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 38: as 28, routability target 85% of the capacity
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +15.3
     - 0
     - n/a
     - 11
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 39: as 28, routability target 80%
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +29.5
     - 0
     - n/a
     - 6
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 40: as 28, rails on M1 alone (no M2 followpins), fed from M1 to M5
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +25.2
     - 0
     - n/a
     - 9
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 41: as 28, the test trunk nets buffered by repair and each SRAM clock aimed at its tile's port registers
     - 6b86625's netlist, trial settings
     - pfl_top
     - global route
     - +26.2
     - 0
     - n/a
     - 3
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 42: as 41, the 270 signal nets whose pins all lie in the lower band and span 60 um or more kept on M6 and M7 (a trial, not committed)
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +28.6
     - 0
     - n/a
     - 6
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 43: as 42, with a span of 40 um or more (1,887 nets)
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +29.0
     - 0
     - n/a
     - 13
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 44: as 41, the drain stages started over the output pair alone
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +28.4
     - 0
     - n/a
     - 6
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 45: as 41, the readers started over the output pair alone
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +23.6
     - 0
     - n/a
     - 9
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 46: as 41, the feed stage in the upper band
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +28.6
     - 0
     - n/a
     - 10
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 47: as 41, the feed stage's cells drawn at random into both bands
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +25.9
     - 0
     - n/a
     - 24
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 48: as 41, the configuration registers started in the upper band between column 1's output pair and column 2's track pair
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +34.4
     - 0
     - n/a
     - 1
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 49: as 48, the feed stage in both bands as in run 47
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +25.1
     - 0
     - n/a
     - 4
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 50: as 48, the drain stage of column 2 in the upper band
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +24.8
     - 0
     - n/a
     - 10
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 51: as 48, the drain stages of columns 2 and 3 in the upper band
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +31.5
     - 0
     - n/a
     - 2
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 52: as 48, the feed stage started in the channel of column 2's track pair (a trial seeding mode, not committed)
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +23.6
     - 0
     - n/a
     - 2
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 53: as 51 and 52 together
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +27.5
     - 0
     - n/a
     - 7
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 54: as 52, the 1,087 nets of 20 um or more into the feed stage, back through buffers, kept on M6 and M7 (from run 52's clock tree)
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +26.7
     - 0
     - n/a
     - 3
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 55: as 42, M6 in both bands between x = 100 and 340 um held back by a further 50% (from run 41's clock tree)
     - 18726cb, trial settings
     - pfl_top
     - global route
     - +17.3
     - 0
     - n/a
     - 2,355
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 56: run 48's settings (commit 606f9c4) built at 6 threads in place of 8
     - 606f9c4 at 6 threads
     - pfl_top
     - global route
     - +28.6
     - 0
     - n/a
     - 9
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 57: as 56, M6 closed by an obstruction over the lower band between x = 140 and 350 um, up to 2.16 um under the SRAM row (from run 56's clock tree, a trial, not committed)
     - 606f9c4, trial obstruction
     - pfl_top
     - global route
     - +20.0
     - 0
     - n/a
     - 71
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 58: as 57, the obstruction up to 4.32 um under the SRAM row
     - 606f9c4, trial obstruction
     - pfl_top
     - global route
     - +20.3
     - 0
     - n/a
     - 52
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 59: the SRAM row one grid step higher, at 8 threads
     - 606f9c4, trial setting
     - pfl_top
     - global route
     - +8.0
     - 0
     - n/a
     - 34
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - global route, run 60: the SRAM row one grid step lower, at 8 threads
     - 606f9c4, trial setting
     - pfl_top
     - global route
     - +16.4
     - 0
     - n/a
     - 4
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - run 28 built in full by make signoff, two own checks failed (trunk slew, SRAM skew 34.5 ps)
     - fadf04a
     - pfl_top
     - sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - run 41 built in full
     - 18726cb
     - pfl_top
     - finishing
     - +27.9
     - 0
     - +8.5
     - 3
     - n/a
     - n/a
     - Global-route overflow of pfl_top
   * - run 48 built in full, signoff --only slack,electrical,clocks,ir PASS
     - c96994e
     - pfl_top
     - finishing
     - +37.3
     - 0
     - +6.8
     - 1
     - 0
     - n/a
     - Global-route overflow of pfl_top
   * - release 1.1 clean make signoff, flow
     - 606f9c4
     - pfl_tile
     - detailed route
     - +19.7
     - 0
     - +8.6
     - 0
     - 0
     - 52,200
     - Release 1.1 clean make signoff run
   * - release 1.1 clean make signoff, flow
     - 606f9c4
     - pfl_top
     - detailed route
     - +37.3
     - 0
     - +6.8
     - 1
     - 0
     - 154,282
     - Release 1.1 clean make signoff run
   * - release 1.1 clean make signoff, whole sign-off, PASS
     - 606f9c4
     - pfl_tile
     - sign-off
     - +26.8
     - 0
     - +8.5
     - 0
     - DRC pass
     - 52,200
     - Release 1.1 clean make signoff run
   * - release 1.1 clean make signoff, whole sign-off, PASS
     - 606f9c4
     - pfl_top
     - sign-off
     - +41.7
     - 0
     - +6.8
     - 1
     - DRC pass
     - 154,282
     - Release 1.1 clean make signoff run
   * - release 1.1: the layout of the clean make signoff run
     - 606f9c4
     - both
     - release
     - see above
     - 
     - 
     - 
     - 
     - 
     - Release 1.1 clean make signoff run
   * - 61: noise cures off at global routing, from release 1.1's clock tree database
     - working tree after b6aa478 (hooks in 6ce1e11)
     - pfl_top
     - global route
     - +24.4
     - 0
     - +6.7
     - 4
     - n/a
     - 61,677
     - Power and area recovery
   * - 62: as 61, and the placer keeps none of its own repairs, from release 1.1's power grid database
     - working tree after b6aa478 (bade296)
     - pfl_top
     - global route
     - +24.6
     - 0
     - +7.9
     - 10
     - n/a
     - 54,949
     - Power and area recovery
   * - 63: as 62, with an LVT clock tree
     - working tree after b6aa478 (3fbd9cb)
     - pfl_top
     - global route
     - +24.9
     - 0
     - +8.1
     - 12
     - n/a
     - 55,466
     - Power and area recovery
   * - 64: chains restitched by leaf, in the order the chain first reaches each leaf, from release 1.1's placement
     - working tree after b6aa478
     - pfl_tile
     - global route
     - +11.1
     - 0
     - +10.0
     - n/a
     - n/a
     - 31,013
     - Power and area recovery
   * - 65: as 64, with an LVT clock tree
     - working tree after b6aa478
     - pfl_tile
     - global route
     - +10.8
     - 0
     - +10.0
     - n/a
     - n/a
     - 31,398
     - Power and area recovery
   * - 66: as 65 in full, whole sign-off: FAIL (electrical: three scan-out ports without a buffer; record)
     - working tree after b6aa478
     - pfl_tile
     - sign-off
     - +20.0
     - 0
     - +9.6
     - n/a
     - DRC pass
     - 51,639
     - Power and area recovery
   * - 66: the top on run 66's tile, with 61 and 62
     - working tree after b6aa478
     - pfl_top
     - global route
     - -7.5
     - -7.5
     - +9.6
     - 12
     - n/a
     - 55,546
     - Power and area recovery
   * - 67: as 66, band rails fed in every eighth strap column
     - working tree after b6aa478
     - pfl_top
     - global route
     - -18.5
     - -69.3
     - -5.3
     - 7
     - n/a
     - n/a
     - Power and area recovery
   * - 68: overflow trials on run 66's global route (padding, region adjustment, stacks taken out or moved)
     - working tree after b6aa478
     - pfl_top
     - global route
     - see record
     - 
     - 
     - 2 to 20
     - n/a
     - n/a
     - Power and area recovery
   * - 69: SLVT tree, chains by first reach, scan-out buffers, whole sign-off: FAIL (record only)
     - working tree after b6aa478
     - pfl_tile
     - sign-off
     - +20.4
     - 0
     - +9.5
     - n/a
     - DRC pass
     - 51,333
     - Power and area recovery
   * - 70: scan flops padded by 2 and by 4 sites, before the relief
     - working tree after b6aa478
     - pfl_top
     - global route
     - +32.6 / +18.4
     - 0
     - -1.7 / +2.4
     - 6 / 12
     - n/a
     - n/a
     - Power and area recovery
   * - 71: chains by nearest flop, whole sign-off, PASS (28 checks)
     - 78950e0
     - pfl_tile
     - sign-off
     - +24.5
     - 0
     - +9.9
     - n/a
     - DRC pass
     - 51,158
     - Power and area recovery
   * - 72: as 71, power recovery at global routing
     - working tree after 78950e0
     - pfl_tile
     - global route
     - +9.9
     - 0
     - +10.0
     - n/a
     - n/a
     - n/a
     - Power and area recovery
   * - 73: both levels with 61 to 63 and 71, stacks taken out (0.9 um), whole sign-off: all but the record pass
     - working tree after 78950e0
     - pfl_top
     - sign-off
     - +45.9
     - 0
     - +8.1
     - 2
     - DRC pass (the GDS was written again by run 74 while the check ran)
     - 137,811
     - Power and area recovery
   * - 74: as 73, stacks taken out within 1.5 um
     - working tree after 78950e0
     - pfl_top
     - global route
     - -0.7
     - -0.7
     - +7.9
     - 1
     - n/a
     - n/a
     - Power and area recovery
   * - 75: as 74, only from long pieces and 43.2 um apart; power and drop: FAIL (VSS 2.71%)
     - working tree after 78950e0
     - pfl_top
     - sign-off (power, ir)
     - +41.1 (flow)
     - 0
     - +8.0 (flow)
     - 1
     - 0
     - n/a
     - Power and area recovery
   * - 76: stacks moved a column aside (0.9 um); power and drop: PASS
     - c4dd4d2
     - pfl_top
     - sign-off (power, ir)
     - +40.6 (flow)
     - 0
     - +8.1 (flow)
     - 1
     - 0
     - n/a
     - Power and area recovery
   * - release 1.2 clean make signoff, flow
     - c4dd4d2
     - pfl_tile
     - detailed route
     - +18.1
     - 0
     - +10.0
     - 0
     - 0
     - 51,158
     - Release 1.2 clean make signoff run
   * - release 1.2 clean make signoff, flow
     - c4dd4d2
     - pfl_top
     - detailed route
     - +40.6
     - 0
     - +8.1
     - 1
     - 0
     - 137,843
     - Release 1.2 clean make signoff run
   * - release 1.2 clean make signoff, whole sign-off, PASS
     - c4dd4d2
     - pfl_tile
     - sign-off
     - +24.5
     - 0
     - +9.9
     - 0
     - DRC pass
     - 51,158
     - Release 1.2 clean make signoff run
   * - release 1.2 clean make signoff, whole sign-off, PASS
     - c4dd4d2
     - pfl_top
     - sign-off
     - +45.9
     - 0
     - +8.1
     - 1
     - DRC pass
     - 137,843
     - Release 1.2 clean make signoff run
   * - release 1.2: the layout of the clean make signoff run
     - c4dd4d2
     - both
     - release
     - see above
     - 
     - 
     - 
     - 
     - 
     - Release 1.2 clean make signoff run
   * - 77: counter saturation ECO stage, trial on release 1.2's top
     - working tree before a2eb402
     - pfl_top_eco
     - ECO detailed route
     - +40.6 (flow)
     - 0
     - +8.1 (flow)
     - 0 (ECO's route)
     - 0
     - 137,932
     - Counter saturation ECO
   * - 78: ECO rebuilt from the patches by make views, own checks on the ECO top: PASS
     - 858d70b
     - pfl_top_eco
     - ECO detailed route
     - +40.6 (flow)
     - 0
     - +8.1 (flow)
     - 0 (ECO's route)
     - 0
     - 137,932
     - Counter saturation ECO
   * - 79: whole sign-off of run 78: all but the record pass
     - 858d70b
     - pfl_top_eco
     - sign-off
     - +45.85
     - 0
     - +8.08
     - 0 (ECO's route)
     - DRC pass
     - 137,932
     - Counter saturation ECO
   * - release 1.3 attempt from 62748df, whole sign-off of release 1.2's top: FAIL (drc, lvs: no build/pfl_top/6_final.gds); stopped, fixed in 36c22e4
     - 62748df
     - pfl_top
     - sign-off
     - +45.9
     - 0
     - +8.1
     - 1
     - not run (no GDS)
     - 137,843
     - Counter saturation ECO
   * - release 1.3 clean make signoff, flow and ECO stage
     - 36c22e4
     - pfl_top_eco
     - ECO detailed route
     - +40.6 (flow)
     - 0
     - +8.1 (flow)
     - 0 (ECO's route)
     - 0
     - 137,932
     - Counter saturation ECO
   * - release 1.3 clean make signoff, whole sign-off, PASS (27 checks); tile rebuilt equal to release 1.2
     - 36c22e4
     - pfl_tile
     - sign-off
     - +24.5
     - 0
     - +9.9
     - 0
     - DRC pass
     - 51,158
     - Counter saturation ECO
   * - release 1.3 clean make signoff, whole sign-off of release 1.2's top rebuilt equal, PASS (30 checks)
     - 36c22e4
     - pfl_top
     - sign-off
     - +45.9
     - 0
     - +8.1
     - 1
     - DRC pass
     - 137,843
     - Counter saturation ECO
   * - release 1.3 clean make signoff, whole sign-off, PASS (31 checks); own checks pass
     - 36c22e4
     - pfl_top_eco
     - sign-off
     - +45.85
     - 0
     - +8.08
     - 0 (ECO's route)
     - DRC pass
     - 137,932
     - Counter saturation ECO
   * - release 1.3: the layout of the clean make signoff run; signoff run --release PASS, pfl_tile (28 checks) and pfl_top_eco (32 checks)
     - 36c22e4
     - both
     - release
     - see above
     - 
     - 
     - 
     - 
     - 
     - Counter saturation ECO
   * - 80: snapshot hold ECO stage, trial on release 1.3's top
     - d44d001
     - pfl_top_eco2
     - ECO detailed route
     - +40.6 (flow)
     - 0
     - +8.1 (flow)
     - 0 (ECO's route)
     - 0
     - 138,030
     - Snapshot hold ECO
   * - 81: release 1.2's top, the counter saturation ECO and the snapshot hold ECO rebuilt after the SDC comment change, DEFs equal to run 80's
     - 9249c57
     - pfl_top_eco2
     - ECO detailed route
     - +40.6 (flow)
     - 0
     - +8.1 (flow)
     - 0 (ECO's route)
     - 0
     - 138,030
     - Snapshot hold ECO
   * - sign-off of run 80 with a thirteenth bench run: design FAIL (13 runs, at most 12); stopped, the rounds moved into short_core_reset in a0f101d
     - working tree at 8318683
     - pfl_top_eco2
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 138,030
     - Snapshot hold ECO
   * - 82: whole sign-off of run 81: FAIL, the ten checks that read the final netlist (a cell and net of one name), the rest pass
     - working tree at 9249c57
     - pfl_top_eco2
     - sign-off
     - +45.85
     - 0
     - +8.08
     - 0 (ECO's route)
     - DRC pass
     - 138,030
     - Snapshot hold ECO
   * - 83: the ten checks of run 82 on the mended stage (--only): all pass but the goals left without figures
     - 48e1624
     - pfl_top_eco2
     - sign-off (ten checks)
     - 
     - 
     - 
     - 
     - 
     - 138,030
     - Snapshot hold ECO
   * - release 1.4 attempt from 8cc2442: pfl_tile PASS (27 checks), pfl_top_eco2 without its patched sources; stopped, fixed in 43bb6c7
     - 8cc2442
     - both
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - Snapshot hold ECO
   * - release 1.4 attempt from 43bb6c7: stopped in the flow, once CI of 8cc2442 had failed on a random equivalence check; fixed in 38f0bee
     - 43bb6c7
     - both
     - flow
     - 
     - 
     - 
     - 
     - 
     - 
     - Snapshot hold ECO
   * - release 1.4 clean make signoff, flow and both ECO stages; DEFs equal to runs 80 and 81
     - e6bd9fb
     - pfl_top_eco2
     - ECO detailed route
     - +40.6 (flow)
     - 0
     - +8.1 (flow)
     - 0 (ECO's route)
     - 0
     - 138,030
     - Snapshot hold ECO
   * - release 1.4 clean make signoff, whole sign-off, PASS (27 checks)
     - e6bd9fb
     - pfl_tile
     - sign-off
     - +24.5
     - 0
     - +9.9
     - 0
     - DRC pass
     - 51,158
     - Snapshot hold ECO
   * - release 1.4 clean make signoff, whole sign-off, PASS (31 checks); own checks pass
     - e6bd9fb
     - pfl_top_eco2
     - sign-off
     - +45.85
     - 0
     - +8.08
     - 0 (ECO's route)
     - DRC pass
     - 138,030
     - Snapshot hold ECO
   * - release 1.4: the layout of the clean make signoff run; signoff run --release PASS, pfl_top_eco2 (32 checks) and pfl_tile (28 checks)
     - e6bd9fb
     - both
     - release
     - see above
     - 
     - 
     - 
     - 
     - 
     - Snapshot hold ECO
