Runs
====

One row for each run that decided something. Slacks are at the SS corner with
5% OCV and the 28 ps setup uncertainty, with ideal clocks until a clock tree
is built. Area is the standard-cell area after the stage, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - trial synthesis, 8 / 16 / 32 lock entries
     - rme_bank
     - synthesis
     - 0 / +1 / 0
     - 0
     - not run
     - not run
     - not run
     - 19,590 / 25,666 / 39,426
     - Lock table size from trial synthesis
   * - first placement, 95.04 um, 16 entries
     - rme_bank
     - placement
     - +43.7
     - 0
     - not run
     - 19 tracks
     - not run
     - 29,399
     - Partition height and die aspect
   * - first placement, 95.04 um
     - rme_link
     - placement
     - +14.0
     - 0
     - not run
     - 931 tracks
     - not run
     - 26,126
     - Link partition congestion at the register files
   * - 105.84 um, 8 entries
     - rme_bank
     - placement
     - +21.9
     - 0
     - not run
     - 0
     - not run
     - 21,674
     - Partition height and die aspect
   * - 105.84 um, register files 10.8 um down
     - rme_link
     - placement
     - +52.3
     - 0
     - not run
     - 206 tracks
     - not run
     - 27,177
     - Link partition congestion at the register files
   * - first top placement, 7.0 : 1
     - rme_top
     - placement and global route
     - -1,592
     - -427,210
     - +10.5
     - 22% of die
     - not run
     - 33,404
     - First placement of the top level
   * - top placement, 5.1 : 1, spine chain kept
     - rme_top
     - placement and global route
     - +75.9
     - 0
     - +17.4
     - 0.1% of die
     - not run
     - 15,313
     - First placement of the top level
   * - bank routed, whole sign-off
     - rme_bank
     - sign-off, PASS
     - +6.0
     - 0
     - +11.8
     - 0
     - 0
     - 24,777
     - Port budgets and the mean flop arrival
   * - link routed, whole sign-off
     - rme_link
     - sign-off, PASS
     - +11.1
     - 0
     - +10.5
     - 0
     - 0
     - 34,847
     - Link router markers at the register-file pins
   * - first top route
     - rme_top
     - detailed route
     - -273.1 (global route)
     - not run
     - +8.2 (global route)
     - 4,792 tracks
     - 204,166 router markers
     - 20,176
     - Top-level detailed routing
   * - top with ECO on the routes
     - rme_top
     - whole sign-off, FAIL (drc, levels)
     - +2.4 (sign-off)
     - 0
     - +5.7 at FF (sign-off)
     - none reported
     - 0 router markers, 10 deck markers (M4.S.2, inside the banks)
     - 28,062
     - Top level from placement to GDS
   * - bank with its straps moved off the SRAM pin edges
     - rme_bank
     - whole sign-off
     - see runs/signoff.csv
     - 0
     - see runs/signoff.csv
     - 0
     - no M4 line end under 40 nm from a strap via (``make strap-ends``)
     - 24,746
     - M4 line ends at the bank's strap vias
   * - top trial with the clock estimates mended
     - rme_top
     - final (trial build, first run's netlist)
     - +10.2
     - 0
     - +10.0 at FF
     - none reported
     - not run
     - 21,422
     - Clock routing at the top
   * - top with the handshake's link, grid stacks of six cuts
     - rme_top
     - whole sign-off
     - see runs/signoff.csv
     - 0
     - see runs/signoff.csv
     - none reported
     - see runs/rme_top/signoff.txt
     - 23,545
     - Clock routing at the top
   * - top with the denser M8 and M9 grid, trial layout
     - rme_top
     - whole sign-off (trial; electrical failed on scan_out[22])
     - +16.8
     - 0
     - +6.2
     - none reported
     - 199 windows clean
     - 23,984
     - Top IR drop with the partitions' current
   * - release run, clean clone of 23cffd2
     - all three
     - whole sign-off of each level
     - bank +10.4, link +12.0, top +9.3
     - 0
     - bank +11.3, link +10.0, top +9.8
     - none reported
     - clean in the sampled windows
     - top 23,537
     - Top IR drop with the partitions' current
   * - top with each partition's clock feed sized, trial layout
     - rme_top
     - whole sign-off (trial; design failed on a bench file under test)
     - +4.3
     - 0
     - +5.3
     - none reported
     - 199 windows clean
     - 23,518
     - Partition clock balance at the top
   * - make signoff, clean clone of 03706f0
     - all three
     - whole sign-off of each level, own checks
     - bank +10.4, link +12.0, top +4.3
     - 0
     - bank +11.3, link +10.0, top +5.3
     - none reported
     - clean in the sampled windows
     - top 23,518
     - Partition clock balance at the top
   * - release bars on that build (release 1.1)
     - all three
     - whole sign-off of each level, ``--release``
     - as above
     - 0
     - as above
     - none reported
     - clean in the sampled windows
     - top 23,518
     - Partition clock balance at the top
   * - gated macro clocks, first layouts
     - all three
     - final layout (flow timing)
     - bank +10.8, link +0.6, top -13.3 (flit outputs)
     - not read
     - bank +11.2, link +13.4, top +10.6
     - none reported
     - not run
     - not read
     - Power recovery
   * - link clock tree trials (eight settings)
     - rme_link
     - final layout (flow timing)
     - -8.6 to +5.6
     - not read
     - not read
     - none reported
     - not run
     - not read
     - Power recovery
   * - routed repair on the extracted clock tree, budgets moved
     - all three
     - final layout (flow timing)
     - bank +8.2, link +17.4, top +10.7
     - 0
     - bank +13.2, link +14.1, top +15.0
     - none reported
     - not run
     - bank 24,476, link 36,233, top 23,901
     - Power recovery
   * - make signoff in the working build of 2acaacc
     - all three
     - whole sign-off of each level, own checks
     - bank +9.1, link +20.2, top +9.3
     - 0
     - bank -5.3 (scan shift, earlier constraints; +13.1 with those of 2acaacc), link +13.9, top +13.7
     - none reported
     - clean in the sampled windows
     - bank 24,476, link 36,233, top 23,901
     - Power recovery
   * - make signoff --record, clean clone of 2acaacc (release 1.2)
     - all three
     - whole sign-off of each level, own checks
     - bank +9.1, link +20.2, top +9.3
     - 0
     - bank +13.1, link +13.9, top +13.7
     - none reported
     - clean in the sampled windows
     - bank 24,476, link 36,233, top 23,901
     - Power recovery
   * - release bars on that build (release 1.2)
     - all three
     - whole sign-off of each level, ``--release``
     - as above
     - 0
     - as above
     - none reported
     - clean in the sampled windows
     - as above
     - Power recovery
   * - top on the 1.2.1 views, flow as in 1.2
     - rme_top
     - whole layout, sign-off slack and flat timing
     - +22.3
     - 0
     - +8.4 (FF, ``axi_awid[0]`` into ``u_link``); flat fails (top's mean +12.1 ps at FF)
     - none reported
     - not run
     - not counted
     - Reset arcs of the timing views
   * - and partition clock feeds sized for SS and FF
     - rme_top
     - as above
     - +16.2
     - 0
     - +11.0; flat top's mean -9.0 / +9.4 ps
     - none reported
     - not run
     - not counted
     - Reset arcs of the timing views
   * - and the routed repair's 6 ps port hold guard
     - rme_top
     - as above
     - +16.2
     - 0
     - +13.4; flat setup +1.8 ps at SS
     - none reported
     - not run
     - not counted
     - Reset arcs of the timing views
   * - make signoff --record, clean clone of 3f404ef (release 1.2.1)
     - all three
     - whole sign-off of each level, own checks
     - bank +9.1, link +20.2, top +16.2
     - 0
     - bank +13.1, link +13.9, top +13.4
     - none reported
     - clean in the sampled windows
     - bank 24,476, link 36,233, top 24,224
     - Reset arcs of the timing views
   * - release bars on that build (release 1.2.1)
     - all three
     - whole sign-off of each level, ``--release``
     - as above
     - 0
     - as above
     - none reported
     - clean in the sampled windows
     - as above
     - Reset arcs of the timing views
   * - hold buffer classes of release 1.2.1 (``make hold-classes``)
     - all three
     - final layouts of release 1.2.1, read only
     - as in release 1.2.1
     - 0
     - as in release 1.2.1
     - not read
     - not run
     - 158,361 over the block, 15,504 hold buffers
     - Area recovery
   * - trial E1, partition input hold budgets moved, top scan chains grouped by clock gate
     - all three
     - whole layout (trial build), sign-off slack at the top and flat timing
     - top +17.3, flat +8.4
     - 0
     - top +10.4 (FF, ``axi_rready`` into ``u_link``); flat +12.6, top's mean 0.0 / +6.5 ps
     - not read
     - not run
     - 151,097 over the block, 9,764 hold buffers
     - Area recovery
   * - trial E2, and delay cells in hold repair at every level
     - all three
     - whole layout (trial build)
     - not read (an AXI5 port buffer at the top became a delay cell)
     - not read
     - not read
     - not read
     - not run
     - 149,130 over the block, 8,381 hold buffers
     - Area recovery
   * - trial E3, and hold repair only of the ends under a 10 ps margin
     - all three
     - whole layout (trial build; one top placement took 43% SLVT)
     - not read
     - not read
     - bank +10.7, link +10.2 at FF (flow)
     - not read
     - not run
     - 143,791 over the block, 3,033 hold buffers
     - Area recovery
   * - trial E6, margin 13 ps, top padding only the misses without delay cells
     - all three
     - whole layout (trial build), sign-off slack at the top and flat timing
     - top +16.9, flat +3.5
     - 0
     - top +1.3 (FF, ``axi_rready``); flat +4.5
     - not read
     - not run
     - 144,798 over the block, 3,529 hold buffers
     - Area recovery
   * - trial X5, release candidate (partitions of trial X1)
     - all three
     - whole layout (trial build), sign-off slack and flat timing
     - bank +28.3 (flow), link +34.5, top +14.4; flat +5.7
     - 0
     - bank +13.3 (flow), link +12.6, top +13.5 (``axi_rready``); flat +12.8, top's mean -5.5 / +3.8 ps
     - not read
     - not run
     - bank 23,113, link 34,730, top 21,983 (149,165 over the block, 7,336 hold buffers)
     - Area recovery
   * - trial T1, release 1.3's RTL and scripts at 833 ps
     - all three
     - partitions to their views, top through global route
     - bank +28.7, link -30.9, top -73.7 (global route, flow)
     - not read
     - not read
     - 0
     - not run
     - not counted
     - Speed grade
   * - trial T4, link skid registers, fractional-drive SLVT barred, 833 ps
     - all three
     - whole layout (trial build), sign-off slack
     - bank +40.3, link +7.1, top +8.3
     - 0
     - bank +13.0, link +10.4, top +12.6
     - not read
     - not run
     - not counted
     - Speed grade
   * - trial T6, spine resistance scaled at placement, 833 ps
     - top
     - whole layout (trial build)
     - top -139.4 (flow)
     - not read
     - top +17.3 (flow)
     - not read
     - not run
     - 156,237 over the block
     - Speed grade
   * - trial T14, release candidate, 941 ps
     - all three
     - whole layout (trial build), sign-off slack and flat timing
     - bank +30.3, link +41.5, top +18.9; flat +18.3
     - 0
     - bank +12.2, link +13.9, top +8.1; flat +6.9
     - not read
     - not run
     - bank 23,113, link 34,628, top 20,934 (148,014 over the block, 5,301 hold buffers)
     - Speed grade
   * - trial T14, release candidate, 833 ps
     - all three
     - whole layout (trial build), sign-off slack and flat timing
     - bank +40.3, link +13.7, top +11.7; flat +2.7
     - 0
     - bank +13.0, link +14.9, top +4.0; flat +6.8
     - not read
     - not run
     - bank 24,145, link 34,755, top 21,370 (152,705 over the block, 5,273 hold buffers)
     - Speed grade
   * - reset fix, first layout, 941 ps
     - link and top
     - whole layout (trial build), sign-off slack and flat timing
     - link +28.0, top +13.1; flat -0.1
     - flat -0.1
     - link +15.2, top -3.2 (``axi_rready``); flat -2.3
     - not read
     - not run
     - not counted
     - One-cycle core reset
   * - make signoff of 0ded6e0, 941 ps, clean clone
     - all three
     - whole sign-off of each level and the own checks
     - bank +30.3, link +25.8, top +23.2; flat +12.4
     - 0
     - bank +12.2, link +10.8, top +8.2; flat +12.1
     - none reported
     - clean in the sampled windows
     - bank 23,113, link 34,659, top 21,204 (148,315 over the block, 5,498 hold buffers)
     - One-cycle core reset
   * - make signoff of 0ded6e0, 833 ps, clean clone
     - all three
     - whole sign-off of each level and the own checks
     - bank +51.3, link +12.8, top +5.2; flat +0.8
     - 0
     - bank +10.3, link +14.7, top +5.4; flat +4.2
     - none reported
     - clean in the sampled windows
     - bank 23,820, link 34,957, top 21,776 (152,013 over the block, 5,620 hold buffers)
     - One-cycle core reset

Records (each a file in this folder): One-cycle core reset (reset-pulse.rst), Speed grade (speed-grade.rst), Area recovery (area-recovery.rst),
Reset arcs of the timing views
(view-reset-arcs.rst), Power recovery (power-recovery.rst),
Partition clock balance at the top (top-clock-balance.rst), Top IR drop with the partitions' current
(top-ir-drop.rst), M4 line ends at the bank's strap vias
(bank-strap-line-ends.rst), Clock routing at the top (top-clock-routing.rst),
Lock table size from trial synthesis
(trial-synthesis.rst), Partition height and die aspect
(partition-outline.rst), Link partition congestion at the register files
(link-congestion.rst), First placement of the top level
(top-first-placement.rst), Link router markers at the register-file pins
(link-pin-access.rst), Scan chain order and hold buffers
(scan-chain-order.rst), Scan enable slew in the link (scan-enable-slew.rst),
Port budgets and the mean flop arrival (port-budget-timing.rst), Top-level
detailed routing (top-routing.rst), Top level from placement to GDS
(rme_top/layout.rst). Each level's folder holds its stage excerpt
(flow.txt, from scripts/flow_excerpt.sh), its layout picture and the console
output of its whole sign-off (signoff.txt, release 2.0's make signoff) and
of its run with the release bars (release.txt, release 1.3's; release 2.0's
were not run); the top's also holds its flat
timing (flat.txt). The 833 ps grade's records are in grade-1200/ alike.
